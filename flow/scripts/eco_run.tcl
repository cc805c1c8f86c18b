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
set results $::env(RESULTS_DIR)
set access_file $results/5_4_eco_access.txt
set checkpoint $results/5_4_eco_droute.odb
set groute $results/5_4_eco_groute.odb
set attempts 4

# Resume across sessions. A round of the top's ECO takes about an hour, and a session can end
# inside the stage. After each step that completes, the stage's state goes to 5_4_eco_state.txt:
# the digest of the stage's inputs (STAGE_DIGEST, from scripts/run_stage.sh), the round, its
# phase (repaired: 5_4_eco_groute.odb written; checkpoint: the route's checkpoint written;
# done: 5_4_eco.odb and its extraction written) and the sha256 of the files that phase rests on.
# A new run of the stage with the same digest, whose files still have those sums, begins where
# the state ends; any other state is deleted and the stage begins at round 1.
set state_file $results/5_4_eco_state.txt
set digest [expr {[info exists ::env(STAGE_DIGEST)] ? $::env(STAGE_DIGEST) : ""}]
set phase_files [dict create \
  repaired [list $groute] \
  checkpoint [list $groute $checkpoint] \
  done [list $results/5_4_eco.odb $results/5_4_eco.spef $results/5_route.odb]]

proc file_sum {path} {
  return [lindex [exec sha256sum $path] 0]
}

proc save_state {round phase} {
  if {$::digest eq ""} {
    return
  }
  set temporary $::state_file.tmp
  set out [open $temporary w]
  puts $out "digest $::digest"
  puts $out "round $round $phase"
  foreach path [dict get $::phase_files $phase] {
    puts $out "file [file tail $path] [file_sum $path]"
  }
  close $out
  file rename -force $temporary $::state_file
  puts "eco: state round $round $phase"
}

# returns {round phase} of a valid saved state, or {0 none}
proc load_state {} {
  if {$::digest eq "" || ![file exists $::state_file]} {
    return {0 none}
  }
  set in [open $::state_file]
  set lines [split [string trim [read $in]] \n]
  close $in
  if {[lindex $lines 0] ne "digest $::digest"} {
    puts "eco: saved state is from other inputs, not resumed"
    return {0 none}
  }
  lassign [lindex $lines 1] tag round phase
  if {$tag ne "round" || ![string is integer -strict $round] || ![dict exists $::phase_files $phase]} {
    error "eco: unreadable state in $::state_file: [lindex $lines 1]"
  }
  set expected {}
  foreach path [dict get $::phase_files $phase] {
    lappend expected "file [file tail $path] [expr {[file exists $path] ? [file_sum $path] : "missing"}]"
  }
  if {[lrange $lines 2 end] ne $expected} {
    puts "eco: files of the saved state (round $round $phase) have changed, not resumed"
    return {0 none}
  }
  return [list $round $phase]
}

lassign [load_state] resume_round resume_phase
if {$resume_round == 0} {
  file delete -force $state_file
} else {
  puts "eco: resuming after round $resume_round $resume_phase"
}

set round 0
foreach repair $::env(ECO_REPAIR) {
  incr round
  if {$round < $resume_round || ($round == $resume_round && $resume_phase eq "done")} {
    puts "eco: round $round done in an earlier run"
    continue
  }
  puts "eco: round $round"
  if {$round == $resume_round} {
    puts "eco: repair of round $round done in an earlier run"
    if {$resume_phase ne "checkpoint"} {
      file delete -force $checkpoint
    }
  } else {
    file delete -force $groute
    eco_step $repair
    if {![file exists $groute]} {
      error "eco: $repair wrote no 5_4_eco_groute.odb"
    }
    file delete -force $checkpoint
    save_state $round repaired
  }
  file delete -force $results/5_4_eco.odb $results/5_4_eco.spef
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $access_file
    if {![catch {eco_step $scripts/eco_route.tcl} message]} {
      if {[file exists $results/5_4_eco.odb]} {
        break
      }
      if {![file exists $checkpoint]} {
        error "eco: the route wrote neither 5_4_eco.odb nor its checkpoint"
      }
      save_state $round checkpoint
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
    save_state $round [expr {[file exists $checkpoint] ? "checkpoint" : "repaired"}]
  }
  if {![file exists $results/5_4_eco.odb]} {
    error "eco: the route wrote no 5_4_eco.odb"
  }
  eco_step $scripts/eco_report.tcl
  save_state $round done
}
if {$round == 0} {
  error "eco: ECO_REPAIR names no repair script"
}
