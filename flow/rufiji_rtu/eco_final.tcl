# third ECO round: slice clock trim, then the repair of the second round
set eco_pre_repair $::env(PROJECT_DIR)/flow/rufiji_rtu/slice_clock_trim.tcl
source $::env(PROJECT_DIR)/flow/rufiji_rtu/eco_repair.tcl
