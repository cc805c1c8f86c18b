# the point at 60% of the way lies on a slice: moved toward the driver in steps of 5%
macro u_slice0 150 50 190 150
cell drv BUFx24_ASAP7_75t_L 100 100
cell g0 ICGx1_ASAP7_75t_L 200 100
net clk_a CLOCK drv/Y g0/CLK
slew_report {
g0/CLK                                320.00  330.00  -10.00 (VIOLATED)
}
