# a BUFx16f driving eight OAI22 inputs about 80 um to its west (top-15's net33202)
cell drv BUFx16f_ASAP7_75t_L 402.08 176.04
set loads {}
foreach {i x y} {0 316.12 175.77 1 324.65 176.04 2 326.97 175.50 3 329.18 175.23 4 325.30 177.12 5 329.29 177.39 6 320.11 176.04 7 322.54 177.39} {
  cell l$i OAI22x1_ASAP7_75t_L $x $y
  lappend loads l$i/A2
}
net n1 SIGNAL drv/Y {*}$loads
slew_report {
l0/A2                                 320.00  416.90  -96.90 (VIOLATED)
l1/A2                                 320.00  414.90  -94.90 (VIOLATED)
}
