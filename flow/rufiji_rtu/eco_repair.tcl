# The round of the top's ECO stage (flow/scripts/eco_run.tcl), on the routed top and the
# extraction of eco_extract.tcl, with each slice's view of the corner: clock buffers for clock
# pins over the slew limit, then electrical, setup and hold repair (flow/rufiji_rtu/eco_timing.tcl),
# legalized and routed. The clock tree stage has made the port buffers and clock moves and the
# global routing stage has repaired setup on its parasitics, so this round takes what the
# routed wires show. Clock slew at the top's registers is judged again here
# (gate_balance::fix_clock_slew), on the extraction, where the clock tree stage saw the
# placement estimate.
set eco_odb $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PROJECT_DIR)/flow/scripts/eco_load.tcl
source $::env(PROJECT_DIR)/flow/rufiji_rtu/eco_slew_split.tcl
source $::env(PROJECT_DIR)/flow/rufiji_rtu/clock_slew.tcl
source $::env(PROJECT_DIR)/flow/rufiji_rtu/eco_timing.tcl
source $::env(PROJECT_DIR)/flow/rufiji_rtu/gate_clock_balance.tcl

read_corners $::env(RESULTS_DIR)/5_3_fillcell.spef
report_corners before
report_check_types -max_slew -max_capacitance -violators

set masters_before [cell_masters $block]
set pins_before [net_pins $block]
remove_fillers
global_route -start_incremental

# The clock tree stage's gate balance moves clock pins of result FIFO clock gates to nets higher
# in the tree, and no repair touches clock nets: in run top-16 four such pins stayed over the
# slew limit after the repair of its ECO's second round (runs/top-16.rst). Each group of clock
# pins over the limit gets a buffer (flow/rufiji_rtu/clock_slew.tcl), placed from the
# extraction's report, before any estimate replaces it. The leaves of the top's registers over
# the clock slew target get a buffer of their own after that (gate_balance::fix_clock_slew).
# Setup and hold are repaired after both, since they move the clock of the registers behind them.
clock_slew::run $block
gate_balance::fix_clock_slew $block
eco_repair_timing $::env(RESULTS_DIR)/5_3_fillcell.spef "gate_balance::assume_wires_again; clock_slew::assume_wires"

eco_legalize_and_unroute $block $masters_before $pins_before

eco_write_groute
