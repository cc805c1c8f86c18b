# Electrical and setup repair on the global route's parasitics. The flow's own repair after
# global routing is skipped (SKIP_INCREMENTAL_REPAIR), since its hold repair ran for an hour on
# the scan links of run top-12; slew and capacitance are repaired here with margin, then setup.
# In run top-12, 1,508 pins broke the slew limit once routed, most of them on nets driven by hold
# delay cells, whose placement estimate had been within the limit.
estimate_parasitics -global_routing
# scan_en is constant in mode func, so it is freed for the electrical repair alone
unset_case_analysis [get_ports scan_en]
# In run top-15, 36 pins broke the slew limit once routed, each on a net whose loads sat in one
# cluster 80 to 110 um from a large driver, where the routed wire came out on the lower layers at
# up to 44 ohm/um; the worst read 1.63 times its slew on the global route's parasitics, so the
# slew margin is 40%. A cut of every wire at 60 um after the clock tree took 9,535 buffers and
# overflowed the global route at the corner of slice 5's pin edge.
repair_design -slew_margin 40 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Setup on the global route's parasitics, after the clock tree stage's edits and repair on the
# placement estimate (cts_post.tcl), so that the detailed route takes the cells; as in the ECO,
# buffer removal stays off (eco_timing.tcl gives the reason). Hold is left to the ECO's round
# on the routed top: on top-23 the hold repair here took 3,560 passes on one thread (54 min)
# for 3,540 endpoints, and its cells then overflowed the incremental global route (GRT-0116).
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -setup_margin 0 -repair_tns 25 -skip_gate_cloning -skip_buffer_removal -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
foreach corner $::env(CORNERS) {
  puts [format "grt repaired %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

# What repair_design leaves over the limit are nets whose loads sit in one cluster far from a
# driver that is already the largest buffer (top-18: 32 pins, worst _081792_/A2 at 465.9 ps,
# eight OAI22 inputs a net; runs/slew-split.rst). They show only once the repair's nets are
# routed: read right after repair_design, inside the incremental route, no pin was over the
# limit (top-19). Each such net gets repeaters on the line from its driver to its loads
# (flow/rufiji_rtu/eco_slew_split.tcl, as in the ECO's rounds), here before the detailed
# route, so that the route carries them; a second incremental route legalizes them and routes
# their nets.
estimate_parasitics -global_routing
global_route -start_incremental
source $::env(PROJECT_DIR)/flow/rufiji_rtu/eco_slew_split.tcl
slew_split::run [ord::get_db_block]
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
