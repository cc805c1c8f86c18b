# Extraction drops the router's patches from the wires, so it runs in a session of its own
# ahead of the ECO, which then reads the routed database untouched.
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_fillcell.spef
