# a clock net is left to the clock repairs of the first round
cell drv BUFx16f_ASAP7_75t_L 100 100
cell l0 OAI22x1_ASAP7_75t_L 200 100
net n1 CLOCK drv/Y l0/A1
slew_report {
l0/A1                                 320.00  345.20  -25.20 (VIOLATED)
}
