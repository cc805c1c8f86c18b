# Port budgets count from the mean arrival of the built tree, so the constraints are read
# again now. scan_en is left free, so that the scan paths also get hold repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]

# With scan_en free, the slice chain ends would be timed to their ports at the func budget.
# Their gates are closed in mode func, and mode shift gives them 4 ns, so only hold is
# repaired through them here.
set scan_out_gates [get_pins -quiet scan_out_gate_*/A]
if {[llength $scan_out_gates] != 32} {
  error "cts_post: [llength $scan_out_gates] scan_out gates, expected 32"
}
set_false_path -setup -through $scan_out_gates
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
