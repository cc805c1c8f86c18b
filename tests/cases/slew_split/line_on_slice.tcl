# the driver stands at a slice's edge and its whole line to the load crosses the slice: no repeater
macro u_slice0 100 50 250 150
cell drv BUFx16f_ASAP7_75t_L 99.9 100
cell l0 OAI22x1_ASAP7_75t_L 300 100
net n1 SIGNAL drv/Y l0/A1
slew_report {
l0/A1                                 320.00  345.20  -25.20 (VIOLATED)
}
