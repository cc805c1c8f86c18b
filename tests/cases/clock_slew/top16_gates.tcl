# run top-16, round 2 of its ECO: clkbuf_1_1_0_clk, a BUFx24 of the top's tree, drives four
# leaf buffers and a clock gate near it, and two clock gates of slice 6 and two enable skew delay
# buffers of slice 7 that round 1 moved to its net, 124 to 152 um to the east
cell clkbuf_1_1_0_clk BUFx24_ASAP7_75t_L 335.5 158.2
cell delaybuf_8_clk BUFx24_ASAP7_75t_L 329.5 167.4
cell clkbuf_leaf_13_clk BUFx24_ASAP7_75t_L 432.3 165.8
cell clkbuf_leaf_12_clk BUFx24_ASAP7_75t_L 414.4 178.2
cell clkbuf_leaf_10_clk BUFx24_ASAP7_75t_L 332.1 182.8
cell lane4_icg ICGx1_ASAP7_75t_L 320.6 186.1
cell s6_e1_icg ICGx1_ASAP7_75t_L 487.1 172.1
cell s6_e0_icg ICGx1_ASAP7_75t_L 487.1 172.4
cell s7_e0_delay BUFx4_ASAP7_75t_L 459.1 173.7
cell s7_e1_delay BUFx4_ASAP7_75t_L 459.2 174.5
net clknet_1_1_0_clk CLOCK clkbuf_1_1_0_clk/Y delaybuf_8_clk/A clkbuf_leaf_13_clk/A clkbuf_leaf_12_clk/A \
  clkbuf_leaf_10_clk/A lane4_icg/CLK s6_e1_icg/CLK s6_e0_icg/CLK s7_e0_delay/A s7_e1_delay/A
slew_report {
s6_e1_icg/CLK                         320.00  345.35  -25.35 (VIOLATED)
s6_e0_icg/CLK                         320.00  345.00  -25.00 (VIOLATED)
s7_e0_delay/A                         320.00  330.56  -10.56 (VIOLATED)
s7_e1_delay/A                         320.00  330.20  -10.20 (VIOLATED)
}
