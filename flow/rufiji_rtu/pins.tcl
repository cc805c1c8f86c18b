source $::env(PROJECT_DIR)/flow/scripts/top_geometry.tcl

proc bus_bits {name} {
  set count [llength [get_ports $name\[*\]]]
  set bits {}
  for {set i 0} {$i < $count} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc edge_span {edge start length from to} {
  return [format "%s:%.3f-%.3f" $edge [expr {$start + $from * $length}] [expr {$start + $to * $length}]]
}

# Link, clock and reset pins are on the south edge under the top column, the only part of that
# edge without a slice. Traversal input is at the west end, the results at the east end.
set link_input_pins [concat trv_valid [bus_bits trv_data] trv_ready]
set_io_pin_constraint -pin_names $link_input_pins -region [edge_span bottom $column_left $slice_width 0.02 0.56] -group -order

set_io_pin_constraint -pin_names {clk rst_n} -region [edge_span bottom $column_left $slice_width 0.58 0.62] -group -order

set result_pins [concat dist_ready dist_valid [bus_bits dist_data] hit_ready hit_valid [bus_bits hit_data]]
set_io_pin_constraint -pin_names $result_pins -region [edge_span bottom $column_left $slice_width 0.64 0.98] -group -order

# register port and scan pins are on the west edge of the spine, the only part of that edge
# without a slice
set spine_height [expr {$spine_top - $spine_bottom}]
set register_pins [concat reg_clk reg_rst_n reg_req reg_we [bus_bits reg_addr] [bus_bits reg_wdata] reg_ack [bus_bits reg_rdata]]
set_io_pin_constraint -pin_names $register_pins -region [edge_span left $spine_bottom $spine_height 0.52 0.98] -group -order

set scan_pins [concat scan_en [bus_bits scan_in] [bus_bits scan_out]]
set_io_pin_constraint -pin_names $scan_pins -region [edge_span left $spine_bottom $spine_height 0.02 0.48] -group -order
