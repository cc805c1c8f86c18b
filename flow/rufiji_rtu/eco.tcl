# First round of the top's ECO stage (flow/scripts/eco_run.tcl), on the routed top and the
# extraction of eco_extract.tcl, with each slice's view of the corner: port buffers, repeaters on
# the scan gates' port wires and the clock moves of the gated branches, then electrical, setup and
# hold repair on the extraction and the edits' assumed wires (flow/rufiji_rtu/eco_timing.tcl),
# legalized and routed. The second round (eco_repair.tcl) repairs again on its extraction, which
# reads the clock nets that this round moved and the nets that its repair made as routed.
set eco_odb $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PROJECT_DIR)/flow/scripts/eco_load.tcl
source $::env(PROJECT_DIR)/flow/rufiji_rtu/eco_slew_split.tcl
source $::env(PROJECT_DIR)/flow/rufiji_rtu/eco_timing.tcl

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
  # The outer net is named after its port at the end of this round, before it is routed: read
  # with the extraction of the routed database, it would get the port's whole old wire.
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

# Repair on the extraction, with the wires to the moved clock pins taken as before the moves
# (gate_balance::assume_wire). A clock net that the moves change is read as routed only in the
# second round, which repairs again: on a placement estimate such nets were wrong by up to 35 ps
# at the slice (runs/slice-10.rst). The ports' outer nets still have names of their own here,
# so that the extraction, read again, gives none of them the port's old wire.
eco_repair_timing $::env(RESULTS_DIR)/5_3_fillcell.spef gate_balance::assume_wires_again

# Each port's net takes the port's name before the route. A repair buffer at an output port
# leaves the port on a net of its own, which then takes the name.
foreach {outer port_name} [expr {[info exists outer_nets] ? $outer_nets : {}}] {
  set net [[$block findBTerm $port_name] getNet]
  $net rename $port_name
  if {[$net getName] ne $port_name} {
    error "eco: the net of port $port_name is named [$net getName]"
  }
}

eco_legalize_and_unroute $block $masters_before $pins_before

eco_write_groute
