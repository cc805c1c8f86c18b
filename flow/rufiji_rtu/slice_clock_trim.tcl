# The tree builder balanced the slice clock pins on the placement estimate, but on top-15's
# extraction the long clock wires east of the junction were slower (245 to 270 ps of slew at the
# leaf buffers of slices 5 and 6), and slices 5 to 7 were up to 106 ps late at FF. A late pin
# loses the builder's delay buffers nearest the tree, one at a time while the larger offset
# shrinks. The last buffer stays, so the routed pin wire keeps its extraction.
# Note that the source net is estimated again from placement: on top-15 that made slice 7 look
# 35 ps earlier at FF than routed (a 109 um wire), and the wire delay, which the corner scales
# less than the buffers', leaves slices 5 and 7 late at FF (runs/top-15.rst).
# The offset procedures repeat those of slice_clock_balance.tcl, an input of the clock tree stage.
source $::env(PROJECT_DIR)/scripts/liberty_clock_tree.tcl
namespace eval slice_trim {
  variable trim_target 30.0
}

proc slice_trim::tree_midpoint {view} {
  set tree [liberty_clock_tree $view clk]
  return [sta::time_sta_ui [expr {([dict get $tree min] + [dict get $tree max]) / 2}]]
}

proc slice_trim::register_means {} {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "rtu_slice"} continue
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    incr count
  }
  return [list [expr {$late / $count}] [expr {$early / $count}]]
}

proc slice_trim::offsets {slice trees} {
  lassign [register_means] late_mean early_mean
  lassign $trees tree_slow tree_fast
  set pin [get_pins $slice/clk]
  set slow [expr {([get_property $pin arrival_max_rise] - $late_mean) / 1.05 + $tree_slow}]
  set fast [expr {([get_property $pin arrival_min_rise] - $early_mean) / 0.95 + $tree_fast}]
  return [list $slow $fast]
}

# delay buffers before a slice clock pin, nearest the tree first
proc slice_trim::chain {block slice} {
  set chain {}
  set iterm [[$block findInst $slice] findITerm clk]
  while {1} {
    set driver ""
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match ${slice}_clock_delay_* [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set iterm [$driver findITerm A]
  }
  return $chain
}

proc slice_trim::run {block} {
  variable trim_target
  set trees [list [tree_midpoint $::env(SLICE_SLOW_VIEW)] [tree_midpoint $::env(SLICE_FAST_VIEW)]]
  set removed_all 0
  for {set index 0} {$index < 8} {incr index} {
    set slice u_slice$index
    lassign [offsets $slice $trees] slow fast
    set before [format "%.1f / %.1f" $slow $fast]
    set removed 0
    set chain [chain $block $slice]
    set length [llength $chain]
    while {max($slow, $fast) > $trim_target && [llength $chain] > 1} {
      set buffer [lindex $chain 0]
      set name [$buffer getName]
      set master [$buffer getMaster]
      set location [$buffer getLocation]
      set orient [$buffer getOrient]
      set source_net [[$buffer findITerm A] getNet]
      set out_net [[$buffer findITerm Y] getNet]
      set out_name [$out_net getName]
      set next [[lindex $chain 1] findITerm A]
      $next disconnect
      $next connect $source_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out_net
      estimate_parasitics -placement
      read_corners $::env(RESULTS_DIR)/5_4_eco.spef
      lassign [offsets $slice $trees] new_slow new_fast
      if {max(abs($new_slow), abs($new_fast)) >= max(abs($slow), abs($fast))} {
        # no better: the buffer goes back where it stood
        set buffer [odb::dbInst_create $block $master $name]
        set out_net [odb::dbNet_create $block $out_name]
        $out_net setSigType CLOCK
        $buffer setOrient $orient
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source_net
        [$buffer findITerm Y] connect $out_net
        $next disconnect
        $next connect $out_net
        estimate_parasitics -placement
        read_corners $::env(RESULTS_DIR)/5_4_eco.spef
        break
      }
      lassign [list $new_slow $new_fast] slow fast
      set chain [lrange $chain 1 end]
      incr removed
    }
    incr removed_all $removed
    puts [format "slice clock trim: %s offset %s ps (slow / fast) before, %.1f / %.1f ps after removing %d of %d delay buffers" \
      $slice $before $slow $fast $removed $length]
  }
  puts "slice clock trim: $removed_all delay buffers removed"
}

slice_trim::run $block
