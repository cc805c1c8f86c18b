# two groups on one net; the second buffer stands nearer to the first (60 um) than to the load
# that stays (130 um): the load that stays is taken for its wire, not the new buffer
cell drv BUFx24_ASAP7_75t_L 100 100
cell g0 ICGx1_ASAP7_75t_L 250 100
cell g1 ICGx1_ASAP7_75t_L 250 200
cell stay ICGx1_ASAP7_75t_L 100 120
net clk_a CLOCK drv/Y g0/CLK g1/CLK stay/CLK
slew_report {
g0/CLK                                320.00  340.00  -20.00 (VIOLATED)
g1/CLK                                320.00  340.00  -20.00 (VIOLATED)
}
