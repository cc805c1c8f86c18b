# Second round of the top's ECO stage (flow/scripts/eco_run.tcl): clock buffers for clock pins
# over the slew limit, then electrical, setup and hold repair (flow/rufiji_rtu/eco_timing.tcl) on
# the first round's routed database and extraction, with each slice's view of the corner, so that
# the clock nets that the first round changed are read as routed, and the nets that the first
# round's repair made, which it saw on the placement estimate alone (on top-15 such nets left 49
# slew misses and -19.6 ps of setup; runs/top-15.rst).
set eco_odb $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(PROJECT_DIR)/flow/scripts/eco_load.tcl
source $::env(PROJECT_DIR)/flow/rufiji_rtu/eco_slew_split.tcl
source $::env(PROJECT_DIR)/flow/rufiji_rtu/clock_slew.tcl
source $::env(PROJECT_DIR)/flow/rufiji_rtu/eco_timing.tcl

read_corners $::env(RESULTS_DIR)/5_4_eco.spef
report_check_types -max_slew -max_capacitance -violators

set masters_before [cell_masters $block]
set pins_before [net_pins $block]
remove_fillers
global_route -start_incremental

# The first round's gate balance moves clock pins of result FIFO clock gates to nets higher in
# the tree, and no repair touches clock nets: in run top-16 four such pins stayed over the slew
# limit after its second round's repair (runs/top-16.rst). Each group of clock pins over the
# limit gets a buffer (flow/rufiji_rtu/clock_slew.tcl), placed from the extraction's report,
# before any estimate replaces it; setup and hold are repaired after it, since it moves the
# clock of the registers behind it.
clock_slew::run $block
eco_repair_timing $::env(RESULTS_DIR)/5_4_eco.spef clock_slew::assume_wires

eco_legalize_and_unroute $block $masters_before $pins_before

eco_write_groute
