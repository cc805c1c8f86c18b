# a pin on a signal net is left to the slew split
cell drv BUFx24_ASAP7_75t_L 100 100
cell l0 BUFx4_ASAP7_75t_L 250 100
net n1 SIGNAL drv/Y l0/A
slew_report {
l0/A                                  320.00  345.20  -25.20 (VIOLATED)
}
