# The first of two ECO rounds on the routed top, as the flow ran it up to run top-22 (commit
# b1e9581); it is not in the flow, whose clock tree stage now makes these edits before routing
# (flow/rufiji_rtu/cts_post.tcl). As a round of flow/scripts/eco_run.tcl, on the routed top and
# the extraction of eco_extract.tcl, with each slice's view of the corner: port buffers and
# repeaters on the scan gates' port wires (flow/rufiji_rtu/top_edits.tcl) and the clock moves of
# the gated branches, then electrical, setup and hold repair on the extraction and the edits'
# assumed wires (flow/rufiji_rtu/eco_timing.tcl), legalized and routed.
set eco_odb $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PROJECT_DIR)/flow/scripts/eco_load.tcl
source $::env(PROJECT_DIR)/flow/rufiji_rtu/eco_slew_split.tcl
source $::env(PROJECT_DIR)/flow/rufiji_rtu/eco_timing.tcl

read_corners $::env(RESULTS_DIR)/5_3_fillcell.spef
report_corners before
report_check_types -max_slew -max_capacitance -violators

set masters_before [cell_masters $block]
set pins_before [net_pins $block]

remove_fillers
global_route -start_incremental

source $::env(PROJECT_DIR)/flow/rufiji_rtu/gate_clock_balance.tcl
source $::env(PROJECT_DIR)/flow/rufiji_rtu/top_edits.tcl

top_edits::port_buffers $block
top_edits::port_repeaters $block

# the clock gates' registers toward the mean arrival of the top's registers
gate_balance::run $block
gate_balance::fix_clock_slew $block
gate_balance::skew_enables $block

# Repair on the extraction, with the wires to the moved clock pins taken as before the moves
# (gate_balance::assume_wire). A clock net that the moves change is read as routed only in the
# second round, which repairs again: on a placement estimate such nets were wrong by up to 35 ps
# at the slice (runs/slice-10.rst). The ports' outer nets still have names of their own here,
# so that the extraction, read again, gives none of them the port's old wire.
eco_repair_timing $::env(RESULTS_DIR)/5_3_fillcell.spef gate_balance::assume_wires_again

top_edits::name_port_nets $block

eco_legalize_and_unroute $block $masters_before $pins_before

eco_write_groute
