# Detailed routing of the ECO's globally routed database in a session of its own (see
# eco_run.tcl), then fill and supply connections. When the router stops on pins without access
# point (DRT-1231), their names go to 5_4_eco_access.txt and the session ends in an error.
read_db $::env(RESULTS_DIR)/5_4_eco_groute.odb
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1} message]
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
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
