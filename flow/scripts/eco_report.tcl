# Extraction of the ECO's routed database (5_4_eco.spef) and its slack per corner, in a session
# of its own: extraction drops the router's patches from the wires in memory, so nothing is
# written back to the database here.
set eco_odb $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(PROJECT_DIR)/flow/scripts/eco_load.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_corners $::env(RESULTS_DIR)/5_4_eco.spef
report_corners after
report_check_types -max_slew -max_capacitance -violators
