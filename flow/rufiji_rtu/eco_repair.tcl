# Second and third rounds of the top's ECO stage (flow/scripts/eco_run.tcl): clock buffers for
# clock pins over the slew limit, then electrical, setup and hold repair on the previous round's
# routed database and extraction, with each slice's view of the corner, so that the clock nets
# that the first round changed are read as routed, and in the third round the nets that the
# second round's repair made (on top-15 they left 49 slew misses and -19.6 ps of setup, seen on
# the placement estimate alone; runs/top-15.rst). The third round runs this script again.
set eco_odb $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(PROJECT_DIR)/flow/scripts/eco_load.tcl
source $::env(PROJECT_DIR)/flow/rufiji_rtu/eco_slew_split.tcl
source $::env(PROJECT_DIR)/flow/rufiji_rtu/clock_slew.tcl

read_corners $::env(RESULTS_DIR)/5_4_eco.spef
report_check_types -max_slew -max_capacitance -violators

set masters_before [cell_masters $block]
set pins_before [net_pins $block]
remove_fillers
global_route -start_incremental

# The first round's gate balance moves clock pins of result FIFO clock gates to nets higher in
# the tree, and no repair below touches clock nets: in run top-16 four such pins stayed over the
# slew limit after round 2's repair (runs/top-16.rst). Each group of clock pins over the limit
# gets a buffer (flow/rufiji_rtu/clock_slew.tcl), placed from the extraction's report, before any
# estimate replaces it; setup and hold are repaired after it, since it moves the clock of the
# registers behind it.
clock_slew::run $block

# Every net gets a placement estimate, which the extraction, read again, replaces on each net
# that it has. A net that the repair makes or changes is then estimated from its placement,
# where with the extraction alone it had no wire until the ECO's own extraction: on top-13 the
# repair ended at -7.9 ps setup in its own view against -147.9 ps extracted, and its repeaters
# drove the 105 slew misses of the sign-off. (insert_buffer stops on this mixed state with
# EST-0104, so the first round places its cells without it.)
estimate_parasitics -placement
read_corners $::env(RESULTS_DIR)/5_4_eco.spef
clock_slew::assume_wires
report_corners first_round

# scan_en is constant in mode func, so it is freed for the electrical repair alone (as after the tree)
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en]
# Buffer removal stays off, as it would take out the hold repair's delay cells. On top-15's
# third round it stopped the incremental global route in the first pass (GRT-0703, no segment
# at the pin position); the second round had removed no buffer.
repair_timing -setup -setup_margin 0 -repair_tns 25 -skip_gate_cloning -skip_buffer_removal -verbose

# The delay cells serve hold alone, as after the tree: freed before the electrical repair, they
# became its repeaters (top-13, first round: wire30775, an HB1xp67, drove 27 fF with 514 ps).
unset_dont_use [get_lib_cells */HB*]
# A Liberty view gives each slice output one arc. The slow view takes it from the latest path and
# serves setup; its early side is up to 27.7 ps (qw_credit) and 22.1 ps (res_valid) later than the
# slice's netlist at SS, about 6% of those arcs (runs/views-check.rst). Hold is repaired with the
# slice arcs 6% earlier, which covers that at SS. The fast view takes the earliest path, so at FF
# this margin is about 14 ps more than the view needs.
set_timing_derate -early -cell_delay 0.89 [get_cells u_slice*]
repair_timing -hold -hold_margin 10 -verbose
set_timing_derate -early -cell_delay 0.95 [get_cells u_slice*]
set_dont_use [get_lib_cells */HB*]

# last, so that no repair of this round resizes or removes the repeaters; the next round's
# extraction judges them, and the sign-off after the last round
slew_split::run $block

report_corners repaired
report_check_types -max_slew -max_capacitance -violators

eco_legalize_and_unroute $block $masters_before $pins_before

eco_write_groute
