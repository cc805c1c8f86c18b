# the report names the driver's output: its net is split as for a load
cell drv BUFx16f_ASAP7_75t_L 100 100
cell l0 OAI22x1_ASAP7_75t_L 100 200
cell l1 OAI22x1_ASAP7_75t_L 102 200
net n1 SIGNAL drv/Y l0/A1 l1/A1
slew_report {
drv/Y                                 320.00  326.30   -6.30 (VIOLATED)
}
