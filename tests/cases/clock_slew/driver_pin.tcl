# the driver's own pin in the report is no load, and the port is left as well
set ::ports {clk_out}
cell drv BUFx24_ASAP7_75t_L 100 100
cell g0 ICGx1_ASAP7_75t_L 200 100
net clk_a CLOCK drv/Y g0/CLK
slew_report {
clk_out                               320.00  350.00  -30.00 (VIOLATED)
drv/Y                                 320.00  330.00  -10.00 (VIOLATED)
}
