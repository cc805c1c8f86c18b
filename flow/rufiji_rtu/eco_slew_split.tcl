# Used by the repair after the top's global route (flow/rufiji_rtu/grt_post.tcl), after
# repair_design, and by the rounds of the top's ECO stage (flow/rufiji_rtu/eco_timing.tcl),
# last in each round; tests/eco/slew_split.sh runs it against stand-ins for the timer and the
# database.
#
# Repeaters on the nets that still break the slew limit after repair_design. repair_design
# buffers a net from the wire estimate (flow/rufiji_rtu/parasitics.tcl, 32 ohm/um), which the
# extraction of such a net exceeds: on top-15's final extraction net33202, from a BUFx16f to
# eight OAI22 inputs 79 um away, had 32.9 fF of wire, 137.6 ps of wire delay and 414 ps of slew
# at SS (runs/slew-split.rst). After three rounds of repair, 36 pins stayed over the limit, and
# the release build's global route left 25 on nets of that kind. Each net over the limit whose
# driver stands more than min_um from the centre of its loads gets a chain of repeaters on the
# straight line between the two, one for each span_um, the last of which drives every load.
namespace eval slew_split {
  variable min_um 30.0
  # as for the scan gates' port wires (flow/rufiji_rtu/top_edits.tcl)
  variable span_um 70.0
  variable master BUFx6f_ASAP7_75t_L
}

# pins over the slew limit, from the report of every corner; a line that is neither a heading
# nor a pin stops the stage
proc slew_split::violating_pins {} {
  sta::with_output_to_variable text {report_check_types -max_slew -violators -digits 2}
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      error "eco: unparsed line in the slew report: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# The database pin of a name in the slew report, or "" where it names a port. The report prints
# names as the timer does; the database keeps brackets escaped, so each name is found through the
# timer, as exactly that pin. `who` begins the error.
proc slew_split::report_pin {name who} {
  if {[llength [get_ports -quiet $name]] == 1} {
    return ""
  }
  set found [get_pins -quiet $name]
  if {[llength $found] != 1 || [get_full_name $found] ne $name} {
    error "$who: slew report names $name, which is no pin of the block"
  }
  return [sta::sta_to_db_pin $found]
}

proc slew_split::centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc slew_split::inside_block {block x y} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

proc slew_split::run {block} {
  variable min_um
  variable master
  variable span_um
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $master]
  if {$buffer_master eq "NULL"} {
    error "eco: no master $master"
  }
  set nets {}
  foreach name [violating_pins] {
    set pin [report_pin $name eco]
    if {$pin eq ""} {
      puts "eco: slew split leaves port $name"
      continue
    }
    set net [$pin getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  set split 0
  dict for {name net} $nets {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      puts "eco: slew split leaves $name ([$net getSigType], [llength [$net getBTerms]] ports)"
      continue
    }
    set driver ""
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      } elseif {[$pin isInputSignal]} {
        lappend loads $pin
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      puts "eco: slew split leaves $name (no driver or no load)"
      continue
    }
    lassign [centre [$driver getBBox]] dx dy
    set sx 0.0
    set sy 0.0
    foreach pin $loads {
      lassign [centre [$pin getBBox]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / $dbu}]
    if {$distance < $min_um} {
      puts [format "eco: slew split leaves %s, whose loads stand %.1f um from its driver" $name $distance]
      continue
    }
    # one repeater for each span of the straight line from the driver to the loads' centre,
    # each moved toward the driver where its point falls on a slice; the last drives the loads
    set count [expr {max(1, int(ceil($distance / $span_um)) - 1)}]
    set points {}
    for {set step 1} {$step <= $count} {incr step} {
      set share [expr {double($step) / ($count + 1)}]
      while {$share > 0.0 && [inside_block $block [expr {$dx + $share * ($cx - $dx)}] [expr {$dy + $share * ($cy - $dy)}]]} {
        set share [expr {$share - 0.05}]
      }
      if {$share <= 0.0} {
        break
      }
      lappend points [list [expr {int($dx + $share * ($cx - $dx))}] [expr {int($dy + $share * ($cy - $dy))}]]
    }
    if {[llength $points] < $count} {
      puts "eco: slew split leaves $name, whose line to its loads lies on a slice"
      continue
    }
    set input $net
    set names {}
    foreach point $points {
      for {set index 1} {[$block findInst slew_split_$index] ne "NULL"} {incr index} {}
      set buffer [odb::dbInst_create $block $buffer_master slew_split_$index]
      set output [odb::dbNet_create $block slew_split_${index}_out]
      $buffer setLocation {*}$point
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      set input $output
      lappend names [$buffer getName]
    }
    foreach pin $loads {
      $pin disconnect
      $pin connect $input
    }
    puts [format "eco: slew split %s: %d loads %.1f um from %s, repeaters %s" $name \
      [llength $loads] $distance [[$driver getInst] getName] [join $names {, }]]
    incr split
  }
  puts "eco: $split nets split for slew"
  return $split
}
