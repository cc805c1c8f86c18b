# pins over the limit on one clock net in two places, 200 um apart: a buffer for each group
cell drv BUFx24_ASAP7_75t_L 200 100
cell east ICGx1_ASAP7_75t_L 300 100
cell west ICGx1_ASAP7_75t_L 100 100
cell near ICGx1_ASAP7_75t_L 205 100
net clk_a CLOCK drv/Y east/CLK west/CLK near/CLK
slew_report {
east/CLK                              320.00  340.00  -20.00 (VIOLATED)
west/CLK                              320.00  335.00  -15.00 (VIOLATED)
}
# the second buffer's nearest load is "near" (65 um), not the first buffer (120 um)
