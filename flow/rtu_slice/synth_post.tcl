# scan_en is left free in the flow, so that repair sees the shift paths as well as the functional ones
unset_case_analysis [get_ports scan_en]
