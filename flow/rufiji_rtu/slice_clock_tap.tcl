# The slice clock distribution (slice_clock_tree.tcl) joins the built tree at the net whose
# arrival brings the slices' flops nearest the top registers' mean clock arrival, at both corners.
# The offsets follow scripts/check_clock_pins.tcl: a pin counts midway between its early and late
# arrival, and the slice's insertion delay midway between its view's min and max clock tree
# path. This session holds both corners, where the latest arrival is the slow corner's late one
# and the earliest the fast corner's early one; each is taken back to the midpoint through the
# constraints' derates (1.05 late, 0.95 early), which scale a difference in arrival alike.
source $::env(PROJECT_DIR)/scripts/liberty_clock_tree.tcl

# times below are in the user's unit (ps), as get_property gives them
proc tree_midpoint {view} {
  set tree [liberty_clock_tree $view clk]
  return [sta::time_sta_ui [expr {([dict get $tree min] + [dict get $tree max]) / 2}]]
}
set ::slice_tree_slow [tree_midpoint $::env(SLICE_SLOW_VIEW)]
set ::slice_tree_fast [tree_midpoint $::env(SLICE_FAST_VIEW)]

set block [ord::get_db_block]
set ::root_input [[$block findInst slice_clock_root] findITerm A]
set root_net [$::root_input getNet]
if {[$root_net getName] ne "slice_clock_root_in"} {
  error "slice clock: the distribution's root is already joined to [$root_net getName]"
}

proc top_register_means {} {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "rtu_slice"} continue
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    incr count
  }
  return [list [expr {$late / $count}] [expr {$early / $count}]]
}

# offsets of the eight slices, slow and fast, and the largest of them
proc slice_offsets {} {
  lassign [top_register_means] late early
  set offsets {}
  set worst 0.0
  for {set index 0} {$index < 8} {incr index} {
    set pin [get_pins u_slice$index/clk]
    set slow [expr {([get_property $pin arrival_max_rise] - $late) / 1.05 + $::slice_tree_slow}]
    set fast [expr {([get_property $pin arrival_min_rise] - $early) / 0.95 + $::slice_tree_fast}]
    lappend offsets [list u_slice$index $slow $fast]
    set worst [expr {max($worst, abs($slow), abs($fast))}]
  }
  return [list $worst $offsets]
}

proc join_root {net} {
  $::root_input disconnect
  $::root_input connect $net
  estimate_parasitics -placement
}

# Taps are outputs of the tree's buffers with no gate between them and the clock port, since
# a gated clock would stop the slices.
proc ungated {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set candidates [list [$block findNet clk]]
foreach inst [$block getInsts] {
  if {[string match slice_clock_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[ungated $inst]} {
    lappend candidates [$output getNet]
  }
}

# the distribution's own delay, measured with the root on the clock port's net
join_root [$block findNet clk]
set root_pin [get_pins slice_clock_root/A]
set spread_slow 0.0
set spread_fast 0.0
for {set index 0} {$index < 8} {incr index} {
  set pin [get_pins u_slice$index/clk]
  set spread_slow [expr {$spread_slow + [get_property $pin arrival_max_rise] - [get_property $root_pin arrival_max_rise]}]
  set spread_fast [expr {$spread_fast + [get_property $pin arrival_min_rise] - [get_property $root_pin arrival_min_rise]}]
}
set delay_slow [expr {$spread_slow / 8}]
set delay_fast [expr {$spread_fast / 8}]
puts [format "slice clock: distribution delay %.1f ps (slow, late) and %.1f ps (fast, early)" $delay_slow $delay_fast]

# candidates ranked by the arrival at their driver, then the best few joined in turn
lassign [top_register_means] late early
set ranked {}
foreach net $candidates {
  # the clock port's own net starts at 0
  set arrival_slow 0.0
  set arrival_fast 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set arrival_slow [get_property $driver arrival_max_rise]
      set arrival_fast [get_property $driver arrival_min_rise]
    }
  }
  set slow [expr {($arrival_slow + $delay_slow - $late) / 1.05 + $::slice_tree_slow}]
  set fast [expr {($arrival_fast + $delay_fast - $early) / 0.95 + $::slice_tree_fast}]
  lappend ranked [list [expr {max(abs($slow), abs($fast))}] $net]
}
set best ""
foreach entry [lrange [lsort -real -index 0 $ranked] 0 5] {
  lassign $entry predicted net
  join_root $net
  lassign [slice_offsets] worst offsets
  puts [format "slice clock: tap %s predicted %.1f ps, joined %.1f ps" [$net getName] $predicted $worst]
  if {$best eq "" || $worst < [lindex $best 0]} {
    set best [list $worst $net]
  }
}
set tap_net [lindex $best 1]
join_root $tap_net
odb::dbNet_destroy $root_net
lassign [slice_offsets] worst offsets
puts [format "slice clock: root joined to %s, worst offset %.1f ps" [$tap_net getName] $worst]

# The tap can lie far from the root (the clock port is about 240 um from the junction), so its
# wire to the root gets a repeater every 60 um, along the column and then the spine.
proc pin_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength [$tap_net getBTerms]]} {
  lassign [pin_center [[lindex [$tap_net getBTerms] 0] getBBox]] from_x from_y
} else {
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [pin_center [$iterm getBBox]] from_x from_y
    }
  }
}
lassign [pin_center [$::root_input getBBox]] to_x to_y
set dbu [$block getDbUnitsPerMicron]
set rise [expr {$to_y - $from_y}]
set run [expr {$to_x - $from_x}]
set length [expr {abs($rise) + abs($run)}]
set feeds [expr {int($length / (60.0 * $dbu))}]
set feed_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set feed_input $tap_net
for {set feed 1} {$feed <= $feeds} {incr feed} {
  set along [expr {$length * $feed / ($feeds + 1)}]
  if {$along <= abs($rise)} {
    set x $from_x
    set y [expr {$from_y + ($rise < 0 ? -$along : $along)}]
  } else {
    set x [expr {$from_x + ($run < 0 ? -1 : 1) * ($along - abs($rise))}]
    set y $to_y
  }
  set name slice_clock_feed_$feed
  set feed_net [odb::dbNet_create $block ${name}_out]
  $feed_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $feed_master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed_input
  [$buffer findITerm Y] connect $feed_net
  set feed_input $feed_net
}
$::root_input disconnect
$::root_input connect $feed_input
estimate_parasitics -placement
lassign [slice_offsets] worst offsets
puts [format "slice clock: %d repeaters from the tap to the root, worst offset %.1f ps" $feeds $worst]

# Where the slices are still late, the top registers' tree is delayed behind the tap, one buffer
# at a time, while each brings the worst offset nearer zero.
proc mean_offsets {offsets} {
  set slow 0.0
  set fast 0.0
  foreach offset $offsets {
    set slow [expr {$slow + [lindex $offset 1] / 8.0}]
    set fast [expr {$fast + [lindex $offset 2] / 8.0}]
  }
  return [list $slow $fast]
}
set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
for {set added 0} {$added < 16} {incr added} {
  lassign [mean_offsets $offsets] mean_slow mean_fast
  if {$mean_slow <= 0 && $mean_fast <= 0} {
    break
  }
  set loads {}
  set x 0
  set y 0
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal] || [string match slice_clock_* [[$iterm getInst] getName]]} continue
    lappend loads $iterm
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $loads]} {
    break
  }
  set name top_clock_delay_$added
  set delay_net [odb::dbNet_create $block ${name}_out]
  $delay_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $delay_master $name]
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delay_net
  }
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $delay_net
  estimate_parasitics -placement
  lassign [slice_offsets] new_worst new_offsets
  if {$new_worst >= $worst} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $tap_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delay_net
    estimate_parasitics -placement
    break
  }
  lassign [list $new_worst $new_offsets] worst offsets
}
puts [format "slice clock: %d delay buffers ahead of the top registers' tree, worst offset %.1f ps" $added $worst]
foreach offset $offsets {
  puts [format "slice clock: %s offset %.1f ps slow, %.1f ps fast" {*}$offset]
}

# the repairs leave the distribution as built
foreach inst [$block getInsts] {
  if {[string match slice_clock_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match slice_clock_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# A net named like an instance has SPEF nodes (NET:N) that readers take for the instance's pins,
# and is left without parasitics: the distribution's nets, named after their drivers, were so in
# the extraction of run top-16. No net of the block may carry an instance's name.
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  error "slice clock: [llength $clashes] nets carry an instance's name: [lrange $clashes 0 9]"
}
