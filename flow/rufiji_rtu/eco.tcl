# Repair step of the top's ECO stage (flow/scripts/eco_run.tcl): timing and electrical repair on
# the routed top, against the extraction of eco_extract.tcl, with each slice's view of the corner. The repair after global routing leaves what only the routed
# wires show: slew on long nets and hold on scan links, whose skew the final tree sets.
set eco_odb $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PROJECT_DIR)/flow/scripts/eco_load.tcl

read_corners $::env(RESULTS_DIR)/5_3_fillcell.spef
report_corners before
report_check_types -max_slew -max_capacitance -violators

set masters_before [cell_masters $block]
set pins_before [net_pins $block]

remove_fillers
global_route -start_incremental

source $::env(PROJECT_DIR)/flow/rufiji_rtu/gate_clock_balance.tcl

# A port that meets logic directly gets a buffer (hold repair's delay cells count as buffers):
# the scan gates of the slice chains stand in the RTL and drive scan_out and load scan_en
# themselves, and the chains are stitched after the flow has buffered the ports. Each new
# buffer stands at its port's pin and is legalized below.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_buffers 0
foreach port [$block getBTerms] {
  set inner [$port getNet]
  if {$inner eq "NULL" || [$inner getSigType] in {POWER GROUND}} {
    continue
  }
  # a port that a tie cell holds does not switch
  set direct 0
  foreach pin [$inner getITerms] {
    set master [[$pin getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      set direct 0
      break
    }
    if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]] && ![$master isBlock]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  # The inner net loses the port's name: kept, it was written out as a second scan_en beside the
  # port, which a netlist reader takes for the port (a loop through the buffer on top-13). The
  # outer net takes it: under another name, an input's outer net was written without its
  # connection to the port (scan_en_port_buffer.A undriven, every scan enable open).
  # The outer net is named after its port only after the repair below: the extraction, read
  # again there, would otherwise give it the port's whole old wire.
  set name [string map {[ _ ] ""} [$port getName]]
  $inner rename ${name}_logic
  set outer [odb::dbNet_create $block ${name}_outer]
  if {$outer eq "NULL"} {
    error "eco: no net ${name}_outer for port [$port getName]"
  }
  lappend outer_nets $outer [$port getName]
  set buffer [odb::dbInst_create $block $port_buffer ${name}_port_buffer]
  set pin_box [$port getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  $port disconnect
  $port connect $outer
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
  }
  $outer setSigType [$inner getSigType]
  if {[$port getIoType] eq "OUTPUT"} {
    lappend output_buffers $buffer
  }
  incr port_buffers
  puts "eco: buffer at port [$port getName]"
}
puts "eco: $port_buffers port buffers"

# The scan gates of the slice chains stand in the spine, up to 362 um from their scan_out pins on
# the west edge. The flow left that wire to the gate alone, whose output is constant in mode func,
# and with a buffer at the pin the wire's end is a cell input: in the first round's sign-off on
# top-13 those inputs saw up to 0.68 ns of slew at SS (scan_out[5]), and the electrical repair
# had not seen the wire, which its parasitics no longer described. Repeaters along the straight
# line from the gate to the pin, which stays in the spine, cut each such wire into spans of at
# most span um; they are legalized with the other new cells below.
set span 70.0
set dbu [$block getDbUnitsPerMicron]
set span_repeaters 0
foreach buffer [expr {[info exists output_buffers] ? $output_buffers : {}}] {
  set load [$buffer findITerm A]
  set driver ""
  foreach pin [[$load getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq ""} {
    error "eco: the net into [$buffer getName] has no driver"
  }
  set to [$buffer getBBox]
  set from [$driver getBBox]
  set x0 [expr {([$to xMin] + [$to xMax]) / 2.0}]
  set y0 [expr {([$to yMin] + [$to yMax]) / 2.0}]
  set x1 [expr {([$from xMin] + [$from xMax]) / 2.0}]
  set y1 [expr {([$from yMin] + [$from yMax]) / 2.0}]
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  set count [expr {int(ceil($length / $span)) - 1}]
  set base [string map {_port_buffer ""} [$buffer getName]]
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set name ${base}_span_$index
    insert_buffer -buffer_cell [$port_buffer getName] -net [get_nets -of_objects [gate_balance::pin_of $load]] \
      -load_pins [gate_balance::pin_of $load] -buffer_name $name -net_name ${name}_net
    # with one load pin insert_buffer ignores -net and may name the cell itself
    set repeater [[gate_balance::driver_of [$load getNet]] getInst]
    if {[[$repeater getMaster] getName] ne [$port_buffer getName]} {
      error "eco: insert_buffer put no repeater in front of [$load getInst] ([$repeater getName] drives it)"
    }
    $repeater setLocation [expr {int($x0 + $share * ($x1 - $x0))}] [expr {int($y0 + $share * ($y1 - $y0))}]
    $repeater setPlacementStatus PLACED
    set load [$repeater findITerm A]
    incr span_repeaters
  }
  if {$count > 0} {
    puts [format "eco: %s is %.1f um from %s: %d repeaters" [$buffer getName] $length [$driver getName] $count]
  }
}
puts "eco: $span_repeaters repeaters on port wires"

# the clock gates' registers toward the mean arrival of the top's registers
gate_balance::run $block
gate_balance::fix_clock_slew $block
gate_balance::skew_enables $block

# Every net gets a placement estimate, which the extraction, read again, replaces on each net
# that it has. A net that the repair makes or changes is then estimated from its placement,
# where with the extraction alone it had no wire until the ECO's own extraction: on top-13 the
# repair ended at -7.9 ps setup in its own view against -147.9 ps extracted, and its repeaters
# drove the 105 slew misses of the sign-off. (insert_buffer stops on this mixed state with
# EST-0104, so the cells above are placed before it.)
estimate_parasitics -placement
read_corners $::env(RESULTS_DIR)/5_3_fillcell.spef
report_corners mixed

# scan_en is constant in mode func, so it is freed for the electrical repair alone (as after the tree)
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 25 -skip_gate_cloning -verbose

# The delay cells serve hold alone, as after the tree: freed before the electrical repair, they
# became its repeaters (top-13, first round: wire30775, an HB1xp67, drove 27 fF with 514 ps).
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells */HB*]

foreach {outer port_name} [expr {[info exists outer_nets] ? $outer_nets : {}}] {
  $outer rename $port_name
  if {[$outer getName] ne $port_name} {
    error "eco: the outer net of port $port_name is named [$outer getName]"
  }
}

eco_legalize_and_unroute $block $masters_before $pins_before

eco_write_groute
