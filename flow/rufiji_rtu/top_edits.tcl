# Edits of the top after its clock tree, before the timing repair that follows them: a buffer at
# each port that meets logic directly, and repeaters on the scan gates' port wires. The clock
# tree stage runs them (flow/rufiji_rtu/cts_post.tcl) on the placement estimate, so that the
# repairs of the tree and global routing stages and the detailed route take their cells.

namespace eval top_edits {
  # {outer net, port name} of each port buffer; the outer net takes the port's name at the end
  variable outer_nets {}
  variable output_buffers {}
}

# A port that meets logic directly gets a buffer (hold repair's delay cells count as buffers):
# the scan gates of the slice chains stand in the RTL and drive scan_out and load scan_en
# themselves, and the chains are stitched after the flow has buffered the ports. Each new
# buffer stands at its port's pin and is legalized with the other new cells.
proc top_edits::port_buffers {block} {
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
    # The outer net takes the port's name after the repairs that follow (top_edits::name_port_nets):
    # where an extraction of the routed database is read again, a net of the port's name would
    # get the port's whole old wire.
    set name [string map {[ _ ] ""} [$port getName]]
    $inner rename ${name}_logic
    set outer [odb::dbNet_create $block ${name}_outer]
    if {$outer eq "NULL"} {
      error "top edits: no net ${name}_outer for port [$port getName]"
    }
    lappend ::top_edits::outer_nets $outer [$port getName]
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
      lappend ::top_edits::output_buffers $buffer
    }
    incr port_buffers
    puts "top edits: buffer at port [$port getName]"
  }
  puts "top edits: $port_buffers port buffers"
}

# The scan gates of the slice chains stand in the spine, up to 362 um from their scan_out pins on
# the west edge. The flow left that wire to the gate alone, whose output is constant in mode func,
# and with a buffer at the pin the wire's end is a cell input, which saw up to 0.68 ns of slew
# at SS on top-13 (scan_out[5]). Repeaters along the straight line from the gate to the pin,
# which stays in the spine, cut each such wire into spans of at most span um; they are
# legalized with the other new cells. Needs gate_clock_balance.tcl (pin_of, driver_of).
proc top_edits::port_repeaters {block} {
  set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set span 70.0
  set dbu [$block getDbUnitsPerMicron]
  set span_repeaters 0
  foreach buffer $::top_edits::output_buffers {
    set load [$buffer findITerm A]
    set driver ""
    foreach pin [[$load getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      error "top edits: the net into [$buffer getName] has no driver"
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
        error "top edits: insert_buffer put no repeater in front of [$load getInst] ([$repeater getName] drives it)"
      }
      $repeater setLocation [expr {int($x0 + $share * ($x1 - $x0))}] [expr {int($y0 + $share * ($y1 - $y0))}]
      $repeater setPlacementStatus PLACED
      set load [$repeater findITerm A]
      incr span_repeaters
    }
    if {$count > 0} {
      puts [format "top edits: %s is %.1f um from %s: %d repeaters" [$buffer getName] $length [$driver getName] $count]
    }
  }
  puts "top edits: $span_repeaters repeaters on port wires"
}

# Each port's net takes the port's name. A repair buffer at an output port leaves the port on a
# net of its own, which then takes the name.
proc top_edits::name_port_nets {block} {
  foreach {outer port_name} $::top_edits::outer_nets {
    set net [[$block findBTerm $port_name] getNet]
    $net rename $port_name
    if {[$net getName] ne $port_name} {
      error "top edits: the net of port $port_name is named [$net getName]"
    }
  }
}
