# The tree builder puts the slices' clock pins on the tree of the clock gates, which it balances
# only coarsely against the registers' tree: in run top-12 each slice's flops, at its pin's
# arrival plus the insertion delay of its Liberty view, were clocked 56 to 89 ps before the top's
# registers' mean at SS and 43 ps before to 14 ps after it at FF. Each slice pin gets buffers in
# front of it, one at a time, while each brings the larger of the two offsets nearer zero.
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

proc top_register_clock_means {} {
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

proc slice_clock_offsets {slice means} {
  lassign $means late_mean early_mean
  set pin [get_pins $slice/clk]
  set slow [expr {([get_property $pin arrival_max_rise] - $late_mean) / 1.05 + $::slice_tree_slow}]
  set fast [expr {([get_property $pin arrival_min_rise] - $early_mean) / 0.95 + $::slice_tree_fast}]
  return [list $slow $fast]
}

set means [top_register_clock_means]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set index 0} {$index < 8} {incr index} {
  set slice u_slice$index
  set instance [$block findInst $slice]
  lassign [slice_clock_offsets $slice $means] slow fast
  set before [format "%.1f / %.1f" $slow $fast]
  set added 0
  # A buffer's effect is not known beforehand: it adds its delay, but it also unloads the
  # driver of the slice pin (14.9 fF), which at FF can move the pin earlier. Each one is kept
  # only if it brings the larger offset nearer zero.
  while {$added < 6} {
    set name ${slice}_clock_delay_$added
    set clock_pin [$instance findITerm clk]
    set source_net [$clock_pin getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $slice/clk] \
      -buffer_name $name -net_name $name
    # beside the pin, 2 um toward the spine, which every slice's pin edge faces
    # insert_buffer may add a number to the name, so the buffer is found as the pin's driver
    set buffered_net [$clock_pin getNet]
    set buffer ""
    foreach iterm [$buffered_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne "BUFx4_ASAP7_75t_L"} {
      error "slice clock: no delay buffer drives $slice/clk after insert_buffer"
    }
    set pin_box [$clock_pin getBBox]
    set slice_box [$instance getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set toward_spine [expr {abs([$pin_box yMin] - [$slice_box yMin]) < abs([$pin_box yMax] - [$slice_box yMax]) ? -2 : 2}]
    $buffer setLocation $x [expr {$y + $toward_spine * $dbu}]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    lassign [slice_clock_offsets $slice $means] new_slow new_fast
    if {max(abs($new_slow), abs($new_fast)) >= max(abs($slow), abs($fast))} {
      # no better: the pin goes back to its net and the buffer is removed
      $clock_pin disconnect
      $clock_pin connect $source_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffered_net
      estimate_parasitics -placement
      break
    }
    lassign [list $new_slow $new_fast] slow fast
    incr added
  }
  puts [format "slice clock: %s offset %s ps (slow / fast) before, %.1f / %.1f ps after %d buffers" \
    $slice $before $slow $fast $added]
}
