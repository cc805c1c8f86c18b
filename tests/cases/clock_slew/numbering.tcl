# a buffer of an earlier run keeps its name; the new one takes the next number
cell clock_slew_1 BUFx12f_ASAP7_75t_L 50 50
cell drv BUFx24_ASAP7_75t_L 100 100
cell g0 ICGx1_ASAP7_75t_L 200 100
net clk_a CLOCK drv/Y g0/CLK
slew_report {
g0/CLK                                320.00  330.00  -10.00 (VIOLATED)
}
