source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets are routed on M5, not at the average of all layers
set_wire_rc -clock -layer M5
