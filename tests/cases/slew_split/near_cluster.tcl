# loads 20 um from the driver: the net is left to repair_design
cell drv BUFx16f_ASAP7_75t_L 100 100
cell l0 OAI22x1_ASAP7_75t_L 120 100
net n1 SIGNAL drv/Y l0/A1
slew_report {
l0/A1                                 320.00  330.00  -10.00 (VIOLATED)
}
