# pins 20 um from their driver: the slew is not the wire's, no buffer
cell drv BUFx24_ASAP7_75t_L 100 100
cell g0 ICGx1_ASAP7_75t_L 120 100
net clk_a CLOCK drv/Y g0/CLK
slew_report {
g0/CLK                                320.00  330.00  -10.00 (VIOLATED)
}
