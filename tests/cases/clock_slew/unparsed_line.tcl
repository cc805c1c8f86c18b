# a line of the report that is neither a heading nor a pin stops the stage
cell drv BUFx24_ASAP7_75t_L 100 100
cell g0 ICGx1_ASAP7_75t_L 200 100
net clk_a CLOCK drv/Y g0/CLK
slew_report {
g0/CLK                                320.00  330.00  -10.00 (VIOLATED)
Warning: 3 pins unannotated
}
