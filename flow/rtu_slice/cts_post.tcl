set block [ord::get_db_block]

# each SRAM takes the leaf net of the nearest flop that shared its clock net before the tree
foreach entry $::sram_clock_pins {
  lassign $entry name flops
  set pin [[$block findInst $name] findITerm clk]
  set pin_x [[$pin getBBox] xMin]
  set pin_y [[$pin getBBox] yMin]
  set best ""
  foreach flop_name $flops {
    set box [[$block findInst $flop_name] getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop_name
      set best_distance $distance
    }
  }
  set leaf [[[$block findInst $best] findITerm CLK] getNet]
  $pin connect $leaf
  puts "clock: $name on [$leaf getName] beside $best"
}

# Port budgets count from the mean arrival of the built tree, so the constraints are read
# again now, and scan_en is left free as before.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
