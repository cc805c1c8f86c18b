# Decides whether the top's ECO round has anything to repair on the routed top: it reads the
# route's extraction (eco_extract.tcl) for each corner, as the round does, and writes
# 5_4_eco_check.txt, "clean" where setup and hold slack are not negative at any corner, no pin
# breaks a slew, capacitance or fanout limit (scan_en freed, as for the round's electrical
# repair), and no register clock pin of the top is over the clock slew target of
# gate_balance::fix_clock_slew; else "repair" and each reason on a line of its own. The ECO stage
# (flow/rufiji_rtu/eco_stage.sh) then takes the routed database as it is, or runs the round.
set eco_odb $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PROJECT_DIR)/flow/scripts/eco_load.tcl
source $::env(PROJECT_DIR)/flow/rufiji_rtu/gate_clock_balance.tcl

read_corners $::env(RESULTS_DIR)/5_3_fillcell.spef
report_corners before

set reasons {}
foreach corner $::env(CORNERS) {
  foreach {kind side} {setup -max hold -min} {
    set slack [sta::worst_slack -corner $corner $side]
    if {![string is double -strict $slack]} {
      error "eco check: no $kind slack at $corner ($slack)"
    }
    if {$slack < 0} {
      lappend reasons [format "%s %s WNS %.1f ps" $corner $kind $slack]
    }
  }
}

unset_case_analysis [get_ports scan_en]
foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                          fanout [sta::max_fanout_violation_count]] {
  if {$count > 0} {
    lappend reasons "$count pins over the $kind limit"
  }
}
set_case_analysis 0 [get_ports scan_en]

set slow 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "rtu_slice"} continue
  if {[get_property $pin slew_max_rise] > $::gate_balance::slew_limit} {
    incr slow
  }
}
if {$slow > 0} {
  lappend reasons "$slow register clock pins over $::gate_balance::slew_limit ps of clock slew"
}

set out [open $::env(RESULTS_DIR)/5_4_eco_check.txt w]
if {[llength $reasons]} {
  puts $out repair
  foreach reason $reasons {
    puts $out $reason
    puts "eco check: $reason"
  }
} else {
  puts $out clean
  puts "eco check: clean"
}
close $out
