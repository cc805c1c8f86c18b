# the report names a port of the block: it is left, and the pin after it is split
set ::ports {scan_out[5]}
cell drv BUFx16f_ASAP7_75t_L 100 100
cell l0 OAI22x1_ASAP7_75t_L 200 100
net n1 SIGNAL drv/Y l0/A1
slew_report {
scan_out[5]                           320.00  345.20  -25.20 (VIOLATED)
l0/A1                                 320.00  345.20  -25.20 (VIOLATED)
}
