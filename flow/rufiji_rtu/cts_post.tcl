# Port budgets count from the mean arrival of the built tree, so the constraints are read
# again now, in mode func. The scan inputs' hold checks hold in this mode too.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# scan_en is constant in mode func, so the resizer would leave it unbuffered on its 12,000
# loads. It is freed for the electrical repair alone, which builds its buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]

source $::env(TOP_FLOW_DIR)/slice_clock_tap.tcl

# The scan links need many hold fixes, for which the delay cells are the cheapest.
# The platform bars them with its other weak cells, so they are freed here only.
unset_dont_use [get_lib_cells */HB*]

# setup repair stops after the worst quarter of the failing endpoints, to bound the run time
# The slice arcs are taken 6% earlier for hold, as in the ECO's hold repair (eco_repair.tcl),
# where the reason is given.
set_timing_derate -early -cell_delay 0.89 [get_cells u_slice*]
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 25 -max_buffer_percent 30 -skip_gate_cloning -verbose
set_timing_derate -early -cell_delay 0.95 [get_cells u_slice*]
detailed_placement
check_placement -verbose
