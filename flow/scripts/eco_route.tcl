# Detailed routing of the ECO's globally routed database in a session of its own (see
# eco_run.tcl), then fill and supply connections. When the router stops on pins without access
# point (DRT-1231), their names go to 5_4_eco_access.txt and the session ends in an error.
# With ECO_ROUTE_CHECKPOINT_ITER set, the route stops after that iteration and writes its state
# to 5_4_eco_droute.odb, and the next session goes on from there, so that a later stop costs
# only the iterations after the checkpoint.
set checkpoint $::env(RESULTS_DIR)/5_4_eco_droute.odb
set resume [file exists $checkpoint]
if {$resume} {
  read_db $checkpoint
} else {
  read_db $::env(RESULTS_DIR)/5_4_eco_groute.odb
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
set to_checkpoint [expr {!$resume && [info exists ::env(ECO_ROUTE_CHECKPOINT_ITER)] && $::env(ECO_ROUTE_CHECKPOINT_ITER) ne ""}]
if {$to_checkpoint} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_CHECKPOINT_ITER)
}
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set log [utl::teeStringEnd]
if {$failed} {
  set pins {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    lappend pins $pin
  }
  if {[llength $pins]} {
    set out [open $::env(RESULTS_DIR)/5_4_eco_access.txt w]
    puts $out [join $pins \n]
    close $out
  }
  error "eco: detailed_route failed: $message"
}
if {$to_checkpoint} {
  write_db $checkpoint
  puts "eco: route checkpoint after iteration $::env(ECO_ROUTE_CHECKPOINT_ITER)"
} else {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
}
