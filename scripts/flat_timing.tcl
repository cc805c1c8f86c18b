proc fail {message} {
  puts "FLAT FAIL $message"
  exit 1
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

set root [file normalize [file dirname [info script]]/..]
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF MODE CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set out [file normalize $::env(OUT)]
file mkdir $out

set groups {qw_valid input qw_data input res_ready input rst_n input qw_credit output res_valid output res_data output}
# Budgets in ns: BUDGET_NS outside for every group at setup (the first set, 0.647) and 0 at hold,
# and GROUP_BUDGETS with entries group:setup:hold for the groups that the slice's constraints
# budget apart (the rebudgeted set, Rufiji-RTU implementation plan, section Port budgets). A
# hold budget below zero is an external hold time of the slice's output.
set budgets [dict create]
foreach {group direction} $groups {
  dict set budgets $group [dict create max [expr {[info exists ::env(BUDGET_NS)] ? $::env(BUDGET_NS) : 0.647}] min 0.000]
}
foreach entry [expr {[info exists ::env(GROUP_BUDGETS)] ? $::env(GROUP_BUDGETS) : ""}] {
  if {![regexp {^(\w+):(-?[0-9.]+):(-?[0-9.]+)$} $entry -> group max min] || ![dict exists $budgets $group]} {
    fail "GROUP_BUDGETS entry $entry is not group:setup:hold for a slice port group"
  }
  dict set budgets $group [dict create max $max min $min]
}

# liberty of the corner
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} { fail "CORNER is slow or fast, not $corner" }
set tag [dict get $corner_tags $corner]
set libraries {}
foreach vt [expr {[info exists ::env(VT)] ? $::env(VT) : "LVT SLVT"}] {
  foreach pattern [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                     OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                     SEQ_${vt}_${tag}_nldm_220123.lib] {
    lappend libraries $library_dir/asap7sc7p5t_$pattern
  }
}
lappend libraries $library_dir/fakeram_256x128.lib

set sdc $root/constraints/rufiji_rtu_$mode.sdc
set spefs [list $::env(TOP_SPEF) $::env(SLICE_SPEF)]
foreach file [concat $libraries [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $sdc] $spefs] {
  if {![file readable $file]} { fail "missing file $file" }
}
foreach file $libraries { read_liberty $file }

# netlists, with every slice instance bound to the slice netlist
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rufiji_rtu

set instances {}
for {set index 0} {$index < 8} {incr index} {
  set cell [get_cells -quiet u_slice$index]
  if {[llength $cell] != 1} { fail "instance u_slice$index is missing" }
  if {[get_property $cell ref_name] ne "rtu_slice" || ![get_property $cell is_hierarchical]} {
    fail "instance u_slice$index is not linked to the slice netlist"
  }
  lappend instances u_slice$index
}
set unlinked 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    if {!$unlinked} { puts "unlinked [get_full_name $cell] ([get_property $cell ref_name])" }
    incr unlinked
  }
}
if {$unlinked} { fail "$unlinked instances have no cell in the corner's Liberty" }

# parasitics of each level, then the nets that cross the slice pins joined
read_spef $::env(TOP_SPEF)
foreach instance $instances { read_spef -path $instance $::env(SLICE_SPEF) }
set boundary $out/boundary.spef
if {[catch {exec python3 $root/scripts/boundary_spef.py --top $::env(TOP_SPEF) --slice $::env(SLICE_SPEF) \
              --instances $instances --output $boundary} message]} {
  fail "boundary_spef.py: $message"
}
puts $message
read_spef $boundary

# annotation, counting drivers whose net has a load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} { lappend missing $name }
}
set missing [lsort -unique $missing]
set drivers [expr {[llength [get_pins -hierarchical * -filter "direction==output"]] + [llength [all_inputs]]}]
set limit [expr {[info exists ::env(UNANNOTATED_LIMIT)] ? $::env(UNANNOTATED_LIMIT) : 0.001}]
set fraction [expr {double([llength $missing]) / $drivers}]
puts [format "annotation: %d of %d loaded drivers not fully annotated (%.4f%%, limit %.4f%%)" \
        [llength $missing] $drivers [expr {100 * $fraction}] [expr {100 * $limit}]]
foreach name [lrange $missing 0 9] { puts "  not annotated: $name" }
if {$fraction > $limit} { fail "[llength $missing] drivers not fully annotated" }

# constraints of the mode
# CLOCKS=ideal serves a top without its clock tree, where every register is clocked at the ideal edge.
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$clocks ne "ideal"} {
  fail "CLOCKS is propagated or ideal, not $clocks"
}
cd $root
source $sdc

# slack of the whole design
set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "clocks $clocks"
# A slack beyond a thousand periods is no figure: an infinite arrival (a net that the reader took
# for a port, top-13 in mode shift before its port nets were renamed) printed -3.7e35 ns.
set bound [expr {1000 * [[sta::find_clock clk] period] * 1e9}]
set negative {}
foreach {check side} {setup max hold min} {
  set worst_s [sta::worst_slack_cmd $side]
  set worst [ns $worst_s]
  set total [ns [sta::total_negative_slack_cmd $side]]
  if {![string is double -strict $worst] || abs($worst) > $bound} {
    fail "$mode $corner $check: WNS $worst ns is not a finite figure (bound $bound ns)"
  }
  if {![string is double -strict $total] || abs($total) > 1e9} {
    fail "$mode $corner $check: TNS $total ns is not a finite figure"
  }
  puts $summary "${check}_wns_ns $worst"
  puts $summary "${check}_tns_ns $total"
  puts "$mode $corner $check: WNS $worst ns, TNS $total ns"
  if {$worst_s < 0} {
    lappend negative "$mode $corner $check: WNS $worst ns, TNS $total ns"
  }
}
close $summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap} > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} > $out/hold_paths.txt

# mean clock arrival at each instance's registers, late and early
set period [[sta::find_clock clk] period]
foreach instance $instances {
  dict set arrivals $instance {max {} min {}}
}
# an ideal clock reaches every register at its edge, whatever arrival the network shows
foreach pin [expr {[[sta::find_clock clk] is_propagated] ? [sta::all_registers -clock_pins] : {}}] {
  set name [get_full_name $pin]
  if {![regexp {^(u_slice\d)/} $name -> instance]} continue
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 0] eq "clk"} { dict with arrivals $instance { lappend $side $time } }
    }
  }
}

# worst pin of each slice port group
set uncertainty {max 0.035e-9 min 0.010e-9}
set table [open $out/ports.csv w]
puts $table "mode,corner,check,instance,group,direction,pins,worst_pin,clock_arrival_ns,outside_ns,budget_ns,margin_ns,slack_ns"
foreach instance $instances {
  set clock_late [expr {[tcl::mathop::+ 0.0 {*}[dict get $arrivals $instance max]] / max(1, [llength [dict get $arrivals $instance max]])}]
  set clock_early [expr {[tcl::mathop::+ 0.0 {*}[dict get $arrivals $instance min]] / max(1, [llength [dict get $arrivals $instance min]])}]
  foreach {group direction} $groups {
    set budget [dict get $budgets $group]
    foreach {check side} {setup max hold min} {
      set worst_margin ""
      set worst_slack ""
      set worst_pin ""
      set count 0
      foreach port [get_pins -quiet $instance/$group] {
        set inner [get_nets -quiet [get_full_name $port]]
        if {$inner eq ""} continue
        set seen 0
        foreach pin [get_pins -quiet -of_objects $inner] {
          if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $direction} continue
          set vertex [lindex [$pin vertices] 0]
          if {$direction eq "input"} {
            set path [sta::vertex_worst_arrival_path $vertex $side]
            if {$path eq "NULL"} continue
            if {$side eq "max"} {
              set outside [expr {[$path arrival] - $clock_late}]
            } else {
              set outside [expr {[$path arrival] - $clock_early}]
            }
          } else {
            # The required time is taken as the path's arrival and the pin's slack: the path's own
            # required time read about zero at the credit pins of slices 0, 6 and 7 on top-13
            # (1.8 ns outside, against 0.27 ns of slack through a 0.65 ns path to the packer).
            set path [sta::vertex_worst_slack_path $vertex $side]
            if {$path eq "NULL"} continue
            set pin_slack [sta::time_ui_sta [get_property $pin slack_$side]]
            if {$side eq "max"} {
              set outside [expr {$period + $clock_early - [dict get $uncertainty max] - ([$path arrival] + $pin_slack)}]
            } else {
              set outside [expr {$clock_late + [dict get $uncertainty min] - ([$path arrival] - $pin_slack)}]
            }
          }
          set limit_s [expr {[dict get $budget $side] * 1e-9}]
          set margin [expr {$side eq "max" ? $limit_s - $outside : $outside - $limit_s}]
          set slack [sta::time_ui_sta [get_property $pin slack_$side]]
          set seen 1
          if {$worst_margin eq "" || $margin < $worst_margin} {
            set worst_margin $margin
            set worst_pin [get_full_name $port]
            set worst_outside $outside
          }
          if {$worst_slack eq "" || $slack < $worst_slack} { set worst_slack $slack }
        }
        incr count $seen
      }
      if {!$count} continue
      set clock_ns [ns [expr {$side eq "max" ? ($direction eq "input" ? $clock_late : $clock_early) : ($direction eq "input" ? $clock_early : $clock_late)}]]
      puts $table [join [list $mode $corner $check $instance $group $direction $count $worst_pin $clock_ns \
                           [ns $worst_outside] [dict get $budget $side] [ns $worst_margin] [ns $worst_slack]] ,]
    }
  }
}
close $table

# verdict, once the figures are written
foreach line $negative {
  puts "FLAT FAIL $line"
}
if {[llength $negative]} {
  exit 1
}
puts "FLAT DONE $out"
