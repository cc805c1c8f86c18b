source $::env(PLATFORM_DIR)/setRC.tcl

# Signal wires estimated from placement carry 1.2 times the platform's average capacitance per
# micron (0.173 fF/um). On top-13's routed layout, 1,794 signal nets (every 40th net of 2 to 40
# pins) had 1.165 times the wire capacitance of their placement estimate in extraction, and the
# 172 of them with 10 fF of wire or more 1.201 times; the global route's estimate came within
# 1.048 on those (0.993 over all), so the layer values that it uses stay as they are.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance [expr {1.2 * 1.73323E-01}]

# clock nets are routed on M4 to M7 (MIN_CLK_ROUTING_LAYER), at the mean of those layers
set_wire_rc -clock -resistance 1.60005E-02 -capacitance 1.71051E-01
