# The one round of the top's clock stage (top-clock in the Makefile), run by
# flow/scripts/eco_run.tcl in the results of the flow variant "clock", which start as copies of
# the ECO stage's routed database and extraction (5_4_eco.odb, 5_4_eco.spef). It repairs what the
# ECO's rounds leave: clock pins over the slew limit get buffers (flow/rufiji_rtu/clock_slew.tcl),
# since no round of the ECO repairs clock nets, and it has to come after the ECO stage, whose
# state resumes only with unchanged inputs. Setup and hold are repaired again as in the ECO's
# later rounds (flow/rufiji_rtu/eco_repair.tcl), since the buffers move the clock of the
# registers behind them, and signal nets still over the slew limit get the same repeaters as
# there. The stage's own extraction (eco_report.tcl) judges the result.
set eco_odb $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(PROJECT_DIR)/flow/scripts/eco_load.tcl
source $::env(PROJECT_DIR)/flow/rufiji_rtu/eco_slew_split.tcl
source $::env(PROJECT_DIR)/flow/rufiji_rtu/clock_slew.tcl

read_corners $::env(RESULTS_DIR)/5_4_eco.spef
report_corners before
report_check_types -max_slew -max_capacitance -violators

set masters_before [cell_masters $block]
set pins_before [net_pins $block]
remove_fillers
global_route -start_incremental

# the clock buffers are placed from the extraction's report, before any estimate replaces it
clock_slew::run $block

# new and changed nets on their placement estimate, the others extracted (as in eco_repair.tcl)
estimate_parasitics -placement
read_corners $::env(RESULTS_DIR)/5_4_eco.spef
clock_slew::assume_wires
report_corners buffered

repair_timing -setup -setup_margin 0 -repair_tns 25 -skip_gate_cloning -skip_buffer_removal -verbose
# hold with the slice arcs' early side 11% earlier, as in eco_repair.tcl, where the reason stands
unset_dont_use [get_lib_cells */HB*]
set_timing_derate -early -cell_delay 0.89 [get_cells u_slice*]
repair_timing -hold -hold_margin 10 -verbose
set_timing_derate -early -cell_delay 0.95 [get_cells u_slice*]
set_dont_use [get_lib_cells */HB*]

slew_split::run $block

report_corners repaired
report_check_types -max_slew -max_capacitance -violators

eco_legalize_and_unroute $block $masters_before $pins_before
eco_write_groute
