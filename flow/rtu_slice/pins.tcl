set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]

proc bus_bits {name} {
  set count [llength [get_ports $name\[*\]]]
  set bits {}
  for {set i 0} {$i < $count} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc south_span {width from to} {
  return [format "bottom:%.3f-%.3f" [expr {$from * $width}] [expr {$to * $width}]]
}

# every pin is on the south edge, which faces the spine at every placement

# queue write at the west, under the SRAM channels, bit 0 westmost
set queue_pins [concat qw_valid [bus_bits qw_data] qw_credit]
set_io_pin_constraint -pin_names $queue_pins -region [south_span $width 0.01 0.47] -group -order

# clock and reset in the middle
set_io_pin_constraint -pin_names {rst_n clk} -region [south_span $width 0.49 0.51] -group -order

# result east of the clock, beside the result buffer
set result_pins [concat res_ready res_valid [bus_bits res_data]]
set_io_pin_constraint -pin_names $result_pins -region [south_span $width 0.53 0.81] -group -order

# scan at the east end
set scan_pins [concat scan_en [bus_bits scan_in] [bus_bits scan_out]]
set_io_pin_constraint -pin_names $scan_pins -region [south_span $width 0.83 0.97] -group -order
