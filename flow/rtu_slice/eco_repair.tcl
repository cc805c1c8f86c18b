# Second round of the slice's ECO stage (flow/scripts/eco_run.tcl): timing and electrical repair
# on the first round's routed database and extraction, so that every clock net is read as
# routed. Every net gets a placement estimate, which the extraction, read again, replaces on each
# net that it has; a net that the repair makes or changes is then estimated from its placement
# (with the extraction alone, such a net has no wire in the repair's view). scan_en is left free
# (ECO_SCAN_EN_FREE), so that the shift paths are repaired with the functional ones.
set eco_odb $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(PROJECT_DIR)/flow/scripts/eco_load.tcl

set masters_before [cell_masters $block]
set pins_before [net_pins $block]
remove_fillers
global_route -start_incremental

estimate_parasitics -placement
read_corners $::env(RESULTS_DIR)/5_4_eco.spef
report_corners first_round

repair_design -slew_margin 10 -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_corners repaired

eco_legalize_and_unroute $block $masters_before $pins_before

eco_write_groute
