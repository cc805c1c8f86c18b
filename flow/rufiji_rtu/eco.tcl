# Timing and electrical ECO on the routed top, against the extraction of eco_extract.tcl, with
# each slice's view of the corner. The repair after global routing leaves what only the routed
# wires show: slew on long nets and hold on scan links, whose skew the final tree sets.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
# the delay cells serve hold, as after the tree
unset_dont_use [get_lib_cells */HB*]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(PROJECT_DIR)/flow/scripts/eco_common.tcl

read_corners $::env(RESULTS_DIR)/5_3_fillcell.spef
report_corners before
report_check_types -max_slew -max_capacitance -violators

set masters_before [cell_masters $block]
set pins_before [net_pins $block]

remove_fillers
global_route -start_incremental

# scan_en is constant in mode func, so it is freed for the electrical repair alone (as after the tree)
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 25 -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 10 -verbose

eco_legalize_and_unroute $block $masters_before $pins_before

eco_route_and_write
