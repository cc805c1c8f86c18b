# a pin of the report that the database does not have stops the stage
cell drv BUFx16f_ASAP7_75t_L 100 100
cell l0 OAI22x1_ASAP7_75t_L 200 100
net n1 SIGNAL drv/Y l0/A1
slew_report {
l9/A1                                 320.00  345.20  -25.20 (VIOLATED)
}
