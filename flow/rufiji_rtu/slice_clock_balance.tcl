# The tree builder puts the slices' clock pins on the tree of the clock gates, which it balances
# only coarsely against the registers' tree: in run top-12 each slice's flops, at its pin's
# arrival plus the insertion delay of its Liberty view, were clocked 56 to 89 ps before the top's
# registers' mean at SS and 43 ps before to 14 ps after it at FF. Each slice pin gets buffers in
# front of it, one at a time, while another would bring the larger of the two offsets nearer zero.
# Arrivals are the latest over the corners (slow) and the earliest (fast), each against the top
# registers' mean of the same kind, with the slice's max and min clock tree path of that corner.
source $::env(PROJECT_DIR)/scripts/liberty_clock_tree.tcl
# times below are in the user's unit (ps), as get_property gives them
set slice_tree_slow [sta::time_sta_ui [dict get [liberty_clock_tree $::env(SLICE_SLOW_VIEW) clk] max]]
set slice_tree_fast [sta::time_sta_ui [dict get [liberty_clock_tree $::env(SLICE_FAST_VIEW) clk] min]]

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
  set slow [expr {[get_property $pin arrival_max_rise] + $::slice_tree_slow - $late_mean}]
  set fast [expr {[get_property $pin arrival_min_rise] + $::slice_tree_fast - $early_mean}]
  return [list $slow $fast]
}

set means [top_register_clock_means]
set block [ord::get_db_block]
for {set index 0} {$index < 8} {incr index} {
  set slice u_slice$index
  lassign [slice_clock_offsets $slice $means] slow fast
  set before [format "%.1f / %.1f" $slow $fast]
  # the first buffer's delay serves as the estimate for the next
  set step_slow 15.0
  set step_fast 10.0
  set added 0
  while {$added < 10} {
    set now [expr {max(abs($slow), abs($fast))}]
    set next [expr {max(abs($slow + $step_slow), abs($fast + $step_fast))}]
    if {$next >= $now} break
    # beside the pin, 2 um toward the spine, which every slice's pin edge faces
    set instance [$block findInst $slice]
    set pin_box [[$instance findITerm clk] getBBox]
    set slice_box [$instance getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set toward_spine [expr {abs([$pin_box yMin] - [$slice_box yMin]) < abs([$pin_box yMax] - [$slice_box yMax]) ? -2.0 : 2.0}]
    set location [list $x [expr {$y + $toward_spine}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_pins $slice/clk]] \
      -load_pins [get_pins $slice/clk] -location $location \
      -buffer_name ${slice}_clock_delay_$added -net_name ${slice}_clock_delay_$added
    incr added
    estimate_parasitics -placement
    lassign [slice_clock_offsets $slice $means] new_slow new_fast
    set step_slow [expr {$new_slow - $slow}]
    set step_fast [expr {$new_fast - $fast}]
    lassign [list $new_slow $new_fast] slow fast
  }
  puts [format "slice clock: %s offset %s ps (slow / fast) before, %.1f / %.1f ps after %d buffers" \
    $slice $before $slow $fast $added]
}
