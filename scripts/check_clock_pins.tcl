proc fail {message} {
  puts "FAIL clock_pins: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set root [file normalize [file dirname [info script]]/..]
set usage {usage: ODB=DATABASE CORNER=slow|fast [SPEF=FILE | ESTIMATE=global_route] [SDC=FILE] [LIBS="FILES"]
       [SLICE_LIB=FILE] openroad -no_init -exit scripts/check_clock_pins.tcl

Without SPEF the parasitics are estimated from placement, or with ESTIMATE=global_route from the
global route that DATABASE holds (5_1_grt.odb or later). LIBS defaults to the platform's
WC_NLDM_LIB_FILES (slow) or BC_NLDM_LIB_FILES (fast), else to its LVT and SLVT NLDM files,
and SLICE_LIB to build/rtu_slice/views/rtu_slice_CORNER.lib.

SLICE_OFFSET_PS=u_slice5=100 adds 100 ps to the insertion delay of u_slice5 and must give
FAIL on a database that passes without it.}

set database [env_or ODB ""]
set corner [env_or CORNER ""]
if {$database eq "" || $corner eq ""} {
  puts $usage
  fail "ODB and CORNER must be set"
}
set corner_tags {slow {SS WC} fast {FF BC}}
if {![dict exists $corner_tags $corner]} {
  fail "CORNER is slow or fast, not $corner"
}
lassign [dict get $corner_tags $corner] tag platform_corner

# liberty of the corner
set libraries [env_or LIBS [env_or ${platform_corner}_NLDM_LIB_FILES ""]]
if {$libraries eq ""} {
  set library_dir [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
  foreach vt {LVT SLVT} {
    foreach pattern [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                       OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                       SEQ_${vt}_${tag}_nldm_220123.lib] {
      lappend libraries $library_dir/asap7sc7p5t_$pattern
    }
  }
}
set slice_library [env_or SLICE_LIB $root/build/rtu_slice/views/rtu_slice_$corner.lib]
set sdc [env_or SDC $root/constraints/rufiji_rtu_func.sdc]
set spef [env_or SPEF ""]
set estimate [env_or ESTIMATE placement]
if {$estimate ni {placement global_route}} {
  fail "ESTIMATE is placement or global_route, not $estimate"
}
if {$spef ne "" && $estimate ne "placement"} {
  fail "SPEF and ESTIMATE=$estimate exclude each other"
}
set inputs [concat $libraries [list $slice_library $database $sdc]]
if {$spef ne ""} {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file]} { fail "cannot read $file" }
}

# slice insertion delay from its view
source $root/scripts/liberty_clock_tree.tcl
if {[catch {liberty_clock_tree $slice_library clk} slice_tree]} {
  fail $slice_tree
}
set tree(min) [dict get $slice_tree min]
set tree(max) [dict get $slice_tree max]
set insertion [expr {($tree(min) + $tree(max)) / 2}]

# test offset on one slice
set test_offset {}
set offset_text [env_or SLICE_OFFSET_PS ""]
if {$offset_text ne ""} {
  if {![regexp {^(u_slice[0-7])=([-+]?[0-9.]+)$} $offset_text -> offset_instance offset_ps]} {
    fail "SLICE_OFFSET_PS is INSTANCE=PS (for example u_slice5=100), not $offset_text"
  }
  dict set test_offset $offset_instance [expr {$offset_ps * 1e-12}]
}

# design and constraints
foreach file $libraries { read_liberty $file }
read_liberty $slice_library
if {[catch {read_db $database} message]} {
  fail "read_db $database: $message"
}
set ::clock_tree_built 1
cd $root
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc $sdc: $message"
}
set_propagated_clock [all_clocks]

# parasitics
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    fail "read_spef $spef: $message"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ![sta::is_clock $pin]} continue
    # a driver with no load has no wire to annotate: the tree's dummy loads (clkload*) drive
    # nothing, and on top-13's final database two clock buffers were left without loads
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} { lappend missing $name }
  }
  if {[llength $missing]} {
    fail "$spef leaves [llength $missing] clock net drivers unannotated, first [lindex $missing 0]"
  }
  set parasitics "extracted ($spef)"
} else {
  set ::env(PLATFORM_DIR) [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $root/flow/rufiji_rtu/parasitics.tcl
  if {$estimate eq "global_route"} {
    if {[catch {estimate_parasitics -global_routing} message]} {
      fail "estimate_parasitics -global_routing on $database: $message"
    }
    set parasitics "estimated from the global route (no SPEF given), so every figure below is an estimate"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement (no SPEF given), so every figure below is an estimate"
  }
}
puts "database $database"
puts "corner $corner, parasitics $parasitics"

set clock [sta::find_clock clk]
if {$clock eq "NULL"} {
  fail "$sdc defines no clock clk"
}
if {![$clock is_propagated]} {
  fail "clk is ideal after set_propagated_clock, so there is no arrival to measure"
}
set period [$clock period]
set limit [expr {0.05 * $period}]
puts "clk period [ps $period] ps, limit [ps $limit] ps (5% of the period)"

# registers on clk: the top's own and the slice clock pins
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] 1 }
}
set slice_pins {}
set top_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "rtu_slice"} {
    dict set slice_pins [get_full_name $cell] $pin
  } elseif {![dict exists $macros [get_full_name $cell]]} {
    lappend top_pins $pin
  }
}
if {![llength $top_pins]} {
  fail "no top register is clocked by clk"
}
for {set index 0} {$index < 8} {incr index} {
  if {![dict exists $slice_pins u_slice$index]} {
    fail "u_slice$index/clk is not reached by clk"
  }
}

# a placed database is refused, because the arrival over its bare clock net is no tree's arrival
set port_net [get_nets -quiet clk]
if {$port_net eq ""} {
  fail "no net clk at the clk port"
}
set sinks {}
foreach pin [concat $top_pins [dict values $slice_pins]] {
  dict set sinks [get_full_name $pin] 1
}
set direct 0
foreach pin [get_pins -quiet -of_objects $port_net] {
  if {[dict exists $sinks [get_full_name $pin]]} { incr direct }
}
if {$direct} {
  fail "the clk port drives $direct register clock pins directly, so $database holds no clock tree"
}

# rise arrival at a pin from the rising edge of clk, early or late
proc arrival {pin side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ clk \^ \(clock (prop|ideal)\)} [$path tag] -> kind]} continue
    if {$kind ne "prop"} {
      $paths finish
      fail "[get_full_name $pin] is reached by an ideal clk, so there is no arrival to measure"
    }
    set time [$path arrival]
    set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
  }
  $paths finish
  if {$found eq ""} {
    fail "[get_full_name $pin] has no $side rise arrival from clk"
  }
  return $found
}

# each pin counts midway between its early and late arrival
proc midpoint {pin} {
  return [expr {([arrival $pin min] + [arrival $pin max]) / 2}]
}

sta::worst_slack_cmd max

# top registers
set total 0.0
set earliest ""
set latest ""
foreach pin $top_pins {
  set time [midpoint $pin]
  set total [expr {$total + $time}]
  if {$earliest eq "" || $time < [lindex $earliest 0]} { set earliest [list $time [get_full_name $pin]] }
  if {$latest eq "" || $time > [lindex $latest 0]} { set latest [list $time [get_full_name $pin]] }
}
set mean [expr {$total / [llength $top_pins]}]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts "top registers on clk: [llength $top_pins], insertion delay (mean arrival) [ps $mean] ps, skew [ps $skew] ps"
puts "  earliest [ps [lindex $earliest 0]] ps at [lindex $earliest 1]"
puts "  latest [ps [lindex $latest 0]] ps at [lindex $latest 1]"

# slice clock pins
# the view's clock tree path is added here once, because OpenSTA leaves it out of the arrival
# at a slice clk pin (raising it by 100 ps moved neither that arrival nor the slacks at the
# slice's data pins)
puts "slice insertion delay from [file tail $slice_library], pin clk, rise: min [ps $tree(min)] ps,\
      max [ps $tree(max)] ps, mean [ps $insertion] ps"
puts [format "%-9s %9s %12s %10s %10s  %s" instance pin_ps insertion_ps internal_ps offset_ps verdict]
set over {}
for {set index 0} {$index < 8} {incr index} {
  set instance u_slice$index
  set pin_time [midpoint [dict get $slice_pins $instance]]
  set own [expr {$insertion + ([dict exists $test_offset $instance] ? [dict get $test_offset $instance] : 0)}]
  set internal [expr {$pin_time + $own}]
  set offset [expr {$internal - $mean}]
  set verdict [expr {abs($offset) > $limit ? "over" : "within"}]
  if {$verdict eq "over"} { lappend over $instance }
  puts [format "%-9s %9s %12s %10s %10s  %s" $instance [ps $pin_time] [ps $own] [ps $internal] [ps $offset] $verdict]
}
dict for {instance seconds} $test_offset {
  puts "note: SLICE_OFFSET_PS adds [ps $seconds] ps to the insertion delay of $instance, for the failure test"
}

if {[llength $over]} {
  fail "$corner: [join $over {, }] more than [ps $limit] ps from the top's mean clock arrival"
}
puts "PASS clock_pins: $corner: every slice within [ps $limit] ps of the top's mean clock arrival"
exit 0
