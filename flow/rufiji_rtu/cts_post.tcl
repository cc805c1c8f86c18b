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

# Edits ahead of the timing repair, on the placement estimate, which covers their new wires: a
# buffer at each port that meets logic directly and repeaters on the scan gates' port wires
# (top_edits.tcl), the clock gates' registers toward the top registers' mean arrival, clock
# leaf buffers against clock slew and delay at the gates whose enables miss setup
# (gate_clock_balance.tcl). The repairs here and after global routing then take the moves, and
# the detailed route their cells.
source $::env(TOP_FLOW_DIR)/gate_clock_balance.tcl
source $::env(TOP_FLOW_DIR)/top_edits.tcl
set ::gate_balance::assume_wires 0
set ::edit_block [ord::get_db_block]
top_edits::port_buffers $::edit_block
# the port buffers' nets are made outside the resizer, and insert_buffer stops (EST-0104) until
# they are estimated
estimate_parasitics -placement
top_edits::port_repeaters $::edit_block
gate_balance::run $::edit_block
gate_balance::fix_clock_slew $::edit_block
gate_balance::skew_enables $::edit_block

# The scan links need many hold fixes, for which the delay cells are the cheapest.
# The platform bars them with its other weak cells, so they are freed here only.
unset_dont_use [get_lib_cells */HB*]

# setup repair stops after the worst quarter of the failing endpoints, to bound the run time
# The slice arcs are taken 6% earlier for hold, as in the ECO's hold repair (eco_timing.tcl),
# where the reason is given.
set_timing_derate -early -cell_delay 0.89 [get_cells u_slice*]
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 25 -max_buffer_percent 30 -skip_gate_cloning -verbose
set_timing_derate -early -cell_delay 0.95 [get_cells u_slice*]
detailed_placement
check_placement -verbose
top_edits::name_port_nets $::edit_block
