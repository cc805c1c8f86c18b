# The ECO stage of either level, run by ORFS's "run" target with ECO_REPAIR naming the level's
# repair scripts, one a round. Each round runs these steps, each in an openroad session of its
# own, started from here:
#
#   repair  the round's script: the first round's reads 5_3_fillcell.odb and its extraction,
#           a later round's the previous round's 5_4_eco.odb and 5_4_eco.spef; it repairs,
#           legalizes the changed cells, takes the wires off the nets they touch and routes
#           those globally; writes 5_4_eco_groute.odb
#   route   eco_route.tcl: detailed routing of that database, fill; writes 5_4_eco.odb and
#           5_route.odb for the finish stage
#   access  eco_access.tcl, only when the router stopped on a pin without access point
#           (DRT-1231): moves each such cell to another site, takes the wires off its nets,
#           routes them globally, and writes 5_4_eco_groute.odb again for the next route, or
#           the route's checkpoint 5_4_eco_droute.odb where the route had written one
#   report  eco_report.tcl: extraction of the result (5_4_eco.spef) and its slack per corner
#
# The router keeps its state inside a session: in one session, the route after a DRT-1231 stop
# began from a half-routed state (slice-8: 6,390 violations in its first iteration; top-14:
# 35,154 after 1,357), so each route starts in a new session from the database written before
# it. This session loads no design, so its memory stays free for the router's.
proc eco_step {script} {
  puts "eco: [clock format [clock seconds] -format %H:%M:%S] $script"
  exec {*}$::env(OPENROAD_CMD) -no_splash $script >@ stdout 2>@ stderr
}

set scripts $::env(PROJECT_DIR)/flow/scripts
set access_file $::env(RESULTS_DIR)/5_4_eco_access.txt
set checkpoint $::env(RESULTS_DIR)/5_4_eco_droute.odb
set attempts 4
set round 0
foreach repair $::env(ECO_REPAIR) {
  incr round
  puts "eco: round $round"
  file delete -force $::env(RESULTS_DIR)/5_4_eco_groute.odb
  eco_step $repair
  if {![file exists $::env(RESULTS_DIR)/5_4_eco_groute.odb]} {
    error "eco: $repair wrote no 5_4_eco_groute.odb"
  }
  file delete -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco.spef $checkpoint
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $access_file
    if {![catch {eco_step $scripts/eco_route.tcl} message]} {
      if {[file exists $::env(RESULTS_DIR)/5_4_eco.odb]} {
        break
      }
      if {![file exists $checkpoint]} {
        error "eco: the route wrote neither 5_4_eco.odb nor its checkpoint"
      }
      # a checkpoint is no attempt: the route goes on from it in a new session
      incr attempt -1
      continue
    }
    if {![file exists $access_file]} {
      error "eco: detailed routing failed: $message"
    }
    if {$attempt >= $attempts} {
      error "eco: detailed routing stopped on pins without access point $attempts times"
    }
    eco_step $scripts/eco_access.tcl
  }
  if {![file exists $::env(RESULTS_DIR)/5_4_eco.odb]} {
    error "eco: the route wrote no 5_4_eco.odb"
  }
  eco_step $scripts/eco_report.tcl
}
if {$round == 0} {
  error "eco: ECO_REPAIR names no repair script"
}
