# one load 200 um from its driver: two repeaters, at a third and two thirds of the way
cell drv BUFx16f_ASAP7_75t_L 100 100
cell l0 OAI22x1_ASAP7_75t_L 300 100
net n1 SIGNAL drv/Y l0/B1
slew_report {
l0/B1                                 320.00  346.42  -26.42 (VIOLATED)
}
