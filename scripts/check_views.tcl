proc fail {message} {
  puts "VIEWS FAIL $message"
  exit 1
}

proc must {command} {
  if {[catch {uplevel 1 $command} message]} { fail $message }
}

set root [file normalize [file dirname [info script]]/..]
foreach name {LEVEL CORNER VIEW NETLIST SPEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {VIEW NETLIST SPEF SDC SLICE_VIEW} {
  if {[info exists ::env($name)]} { set ::env($name) [file normalize $::env($name)] }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set out [file normalize $::env(OUT)]
file mkdir $out
set side [expr {[info exists ::env(CHECK_SIDE)] ? $::env(CHECK_SIDE) : "netlist"}]
set limit_ps [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 5.0}]

# liberty of the corner
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} { fail "CORNER is slow, typical or fast, not $corner" }
set tag [dict get $corner_tags $corner]
set libraries {}
foreach vt {LVT SLVT} {
  foreach pattern [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                     OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                     SEQ_${vt}_${tag}_nldm_220123.lib] {
    lappend libraries $library_dir/asap7sc7p5t_$pattern
  }
}
lappend libraries $library_dir/fakeram_256x128.lib
if {$level eq "rufiji_rtu"} {
  if {![info exists ::env(SLICE_VIEW)]} { fail "SLICE_VIEW is not set, and the top's netlist needs the slice" }
  set macros [list $::env(SLICE_VIEW)]
} elseif {$level eq "rtu_slice"} {
  set macros {}
} else {
  fail "LEVEL is rtu_slice or rufiji_rtu, not $level"
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/${level}_func.sdc"}]
foreach file [concat $libraries $macros [list $::env(VIEW) $::env(NETLIST) $::env(SPEF) $sdc]] {
  if {![file readable $file]} { fail "missing file $file" }
}

# the view's own name carries its corner
set handle [open $::env(VIEW)]
set title [gets $handle]
close $handle
if {![regexp {^library\s*\(\s*"?(\w+)"?\s*\)} $title -> view_library]} {
  fail "$::env(VIEW) does not start with a library group"
}

# The view is timed in a session of its own, ahead of the netlist, because the view's cell and
# the netlist's module have one name.
if {$side eq "netlist"} {
  set ::env(CHECK_SIDE) view
  if {[catch {exec sta -no_init -exit [info script] >& $out/view.log}]} {
    set reason "view session failed, see $out/view.log"
    foreach line [split [read [set handle [open $out/view.log]]] \n] {
      if {[regsub {^VIEWS FAIL } $line {view session: } line] || [string match "Error*" $line]} { set reason [string range $line 0 300] }
    }
    close $handle
    fail $reason
  }
  unset ::env(CHECK_SIDE)
}

foreach file $libraries { must { read_liberty $file } }

if {$side eq "view"} {
  # a wrapper with the netlist's ports around one instance of the view
  must { read_liberty $::env(VIEW) }
  if {[get_lib_cells -quiet $view_library/$level] eq ""} { fail "$::env(VIEW) has no cell $level" }
  set netlist [open $::env(NETLIST)]
  set ports {}
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations " $direction $range $name;"
    } elseif {[regexp {^\s*(wire|assign|\w+\s+\S+\s*\()} $line] && [llength $ports]} {
      break
    }
  }
  close $netlist
  if {![llength $ports]} { fail "no port declarations found in $::env(NETLIST)" }
  set wrapper [open $out/view_wrapper.v w]
  puts $wrapper "module ${level}_view ([join $ports {, }]);"
  puts $wrapper [join $declarations \n]
  set connections {}
  foreach name $ports { lappend connections ".$name\($name\)" }
  puts $wrapper " $level u_view ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  must { read_verilog $out/view_wrapper.v }
  must { link_design ${level}_view }
} else {
  foreach file $macros { must { read_liberty $file } }
  must { read_verilog $::env(NETLIST) }
  must { link_design $level }
  set unlinked 0
  foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] eq ""} { incr unlinked }
  }
  if {$unlinked} { fail "$unlinked instances of $level have no cell in the corner's Liberty" }
  must { read_spef $::env(SPEF) }

  # annotation, counting drivers whose net has a load
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr missing
    }
  }
  puts "annotation: $missing loaded drivers without parasitics"
  if {$missing} { fail "$missing loaded drivers of $level have no parasitics in $::env(SPEF)" }
}

# The level's constraints as the views are written from them: without set_driving_cell, with
# scan_en free and no clock source latency. Uncertainty is left out on both sides, since the
# level above adds its own.
set source [open $sdc]
set constraints [open $out/${side}_constraints.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" $line]} { puts $constraints $line }
}
close $source
close $constraints
set ::clock_tree_built 1
cd $root
must { read_sdc $out/${side}_constraints.sdc }
must { unset_case_analysis [get_ports scan_en] }
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# Figures in ps, each port and edge of the data: clock to output and through paths from an input,
# late and early, and setup and hold against the clock pin, found from the slack with the port's
# own input delay taken out.
proc measure {} {
  set clock_ports {}
  foreach clock [all_clocks] { lappend clock_ports {*}[get_full_name [get_property $clock sources]] }
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
  }
  set rows {}
  set crossing {}

  # through paths, input to output
  foreach edge {rise fall} {
    foreach delay {max min} {
      foreach path [find_timing_paths -from $data_inputs -${edge}_to [all_outputs] -path_delay $delay \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set points [get_property $path points]
        set figure [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        lappend rows [list [get_full_name [get_property $path endpoint]] "through $delay" $edge $figure]
      }
    }
  }
  set_false_path -from $data_inputs -to [all_outputs]

  # clock to output
  foreach edge {rise fall} {
    foreach delay {max min} {
      foreach path [find_timing_paths -${edge}_to [all_outputs] -path_delay $delay \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        lappend rows [list [get_full_name [get_property $path endpoint]] "output $delay" $edge $arrival]
      }
    }
  }

  # setup and hold at the inputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -${edge}_from $port -path_delay $delay] 0]
        if {$path eq ""} continue
        set launch [get_property $path startpoint_clock]
        if {$launch ne [get_property $path endpoint_clock]} {
          set path [lindex [find_timing_paths -${edge}_from $port -to $launch -path_delay $delay] 0]
          if {$path eq "" || $launch ne [get_property $path endpoint_clock]} {
            lappend crossing "$name $check $edge"
            continue
          }
        }
        set input_arrival [get_property [lindex [get_property $path points] 0] arrival]
        set slack [get_property $path slack]
        if {$check eq "setup"} {
          set figure [expr {[get_property $launch period] - $slack - $input_arrival}]
        } else {
          set figure [expr {$input_arrival - $slack}]
        }
        lappend rows [list $name $check $edge $figure]
      }
    }
  }
  return [list $rows $crossing]
}

lassign [measure] rows crossing
if {![llength $rows]} { fail "no port path was timed on the $side side" }
if {$side eq "view"} {
  set table [open $out/view.tsv w]
  foreach row $rows { puts $table [join $row \t] }
  close $table
  puts "view crossings: [llength $crossing]"
  exit 0
}

# comparison, port by port
set view_rows [dict create]
set handle [open $out/view.tsv]
foreach line [split [string trim [read $handle]] \n] {
  if {[llength [split $line \t]] != 4} { fail "unparsed line in $out/view.tsv: $line" }
  lassign [split $line \t] name check edge figure
  if {![string is double -strict $figure]} { fail "unparsed figure in $out/view.tsv: $line" }
  dict set view_rows [list $name $check $edge] $figure
}
close $handle
set netlist_rows [dict create]
foreach row $rows {
  lassign $row name check edge figure
  dict set netlist_rows [list $name $check $edge] $figure
}

# An output late in the view on the early side, early in it on the late side, or an input
# constraint small in it, is optimistic at the level above.
set checks {setup hold {output max} {output min} {through max} {through min}}
set groups [dict create]
set ports [open $out/ports.tsv w]
puts $ports "port\tgroup\tcheck\tedge\tview_ps\tnetlist_ps\tdifference_ps"
set failures {}
if {$view_library ne "${level}_$corner"} {
  lappend failures "the view's library is $view_library, not ${level}_$corner"
}
set compared 0
foreach key [lsort -unique [concat [dict keys $view_rows] [dict keys $netlist_rows]]] {
  lassign $key name check edge
  regsub {\[\d+\]$} $name {} group
  if {![dict exists $view_rows $key] || ![dict exists $netlist_rows $key]} {
    set where [expr {[dict exists $view_rows $key] ? "netlist" : "view"}]
    lappend failures "$name $check $edge has no path in the $where"
    continue
  }
  set view [dict get $view_rows $key]
  set netlist [dict get $netlist_rows $key]
  set difference [expr {$view - $netlist}]
  incr compared
  puts $ports [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $name $group $check $edge $view $netlist $difference]
  if {abs($difference) > $limit_ps} { lappend failures [format "%s %s %s differs by %.2f ps" $name $check $edge $difference] }
  set entry [list $name $edge $view $netlist $difference]
  if {![dict exists $groups $group $check]} {
    dict set groups $group $check [list 1 $entry]
  } else {
    lassign [dict get $groups $group $check] count worst
    if {abs($difference) > abs([lindex $worst 4])} { set worst $entry }
    dict set groups $group $check [list [incr count] $worst]
  }
}
close $ports

set lines {}
lappend lines "$level at $corner, view $view_library: [file tail $::env(VIEW)] against [file tail $::env(NETLIST)] and [file tail $::env(SPEF)]"
lappend lines [format "%-12s %-11s %5s  %-16s %-4s %9s %9s %8s  %s" group check paths "worst port" edge "view" netlist difference ""]
foreach group [lsort [dict keys $groups]] {
  foreach check $checks {
    if {![dict exists $groups $group $check]} continue
    lassign [dict get $groups $group $check] count worst
    lassign $worst name edge view netlist difference
    set optimistic [expr {($check in {{output min} {through min}}) ? $difference > 0 : $difference < 0}]
    set verdict [expr {abs($difference) <= $limit_ps ? "" : ($optimistic ? "optimistic" : "pessimistic")}]
    lappend lines [format "%-12s %-11s %5d  %-16s %-4s %9.2f %9.2f %8.2f  %s" $group $check $count $name $edge $view $netlist $difference $verdict]
  }
}
if {[llength $crossing]} {
  lappend lines "not compared, timed only between clocks: [llength $crossing] port checks ([lrange $crossing 0 3] ...)"
}
set handle [open $out/table.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {[llength $failures]} {
  foreach failure [lrange $failures 0 9] { puts "  $failure" }
  fail "$level $corner: [llength $failures] faults among $compared port paths (a difference over $limit_ps ps, a path on one side only or the view's corner)"
}
puts "VIEWS PASS $level $corner: $compared port paths within $limit_ps ps"
