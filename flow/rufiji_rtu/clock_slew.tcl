# Used by the round of the top's ECO stage (flow/rufiji_rtu/eco_repair.tcl), first in the
# round; tests/eco/clock_slew.sh runs it against stand-ins for the timer and the database. Needs
# the procedures of flow/rufiji_rtu/eco_slew_split.tcl (the slew report and the slices' outlines).
#
# A buffer for the clock pins over the slew limit. The clock tree stage's gate balance moves
# clock gates of the result FIFOs to nets higher in the tree (gate_clock_balance.tcl), and the
# repairs leave clock nets alone. In run top-16 that left a BUFx24 of the top's tree
# (clkbuf_1_1_0_clk) driving two clock gates of slice 6 and two enable skew delay buffers of
# slice 7, 124 to 152 um to its east, at 330.6 to 345.4 ps against the limit of 320 ps
# (runs/top-16.rst). The pins over the limit on one clock net are taken in groups of loads
# within group_um of the group's first pin; each group gets a buffer on the straight line from
# the net's driver to the group's centre, at the share `share` of the way, moved toward the
# driver where that point falls on a slice. The buffer's input then stands nearer the driver
# than the pins that broke the limit, and the buffer drives the rest of the way alone. The net
# keeps its other loads.
namespace eval clock_slew {
  variable master BUFx12f_ASAP7_75t_L
  variable group_um 40.0
  variable share 0.6
  # a group nearer its driver than this is left as it is: its slew is not the wire's
  variable min_um 30.0
  # each new buffer with its driver and the load that stays on the net nearest to it
  variable added {}
}

proc clock_slew::run {block} {
  variable master
  variable group_um
  variable share
  variable min_um
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $master]
  if {$buffer_master eq "NULL"} {
    error "clock slew: no master $master"
  }
  # the pins over the limit on each clock net, in the report's order
  set nets [dict create]
  set printed [dict create]
  foreach name [slew_split::violating_pins] {
    set pin [slew_split::report_pin $name "clock slew"]
    if {$pin eq ""} {
      puts "clock slew: leaves port $name"
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "clock slew: $name is on no net"
    }
    if {[$net getSigType] ne "CLOCK"} {
      puts "clock slew: leaves $name on [$net getName] ([$net getSigType])"
      continue
    }
    if {![$pin isInputSignal]} {
      puts "clock slew: leaves $name, which is no load of [$net getName]"
      continue
    }
    dict lappend nets [$net getName] $pin
    dict set printed $pin $name
  }
  variable added
  set added {}
  dict for {name pins} $nets {
    set net [[lindex $pins 0] getNet]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      error "clock slew: clock net $name has no driver"
    }
    lassign [slew_split::centre [$driver getBBox]] dx dy
    # groups of pins, each within group_um of its first pin
    set groups {}
    foreach pin $pins {
      lassign [slew_split::centre [$pin getBBox]] x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] fx fy
        if {(abs($x - $fx) + abs($y - $fy)) / $dbu <= $group_um} {
          lset groups $index 1 [concat [lindex $groups $index 1] [list $pin]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list [list $x $y] [list $pin]]
      }
    }
    foreach group $groups {
      set members [lindex $group 1]
      set sx 0.0
      set sy 0.0
      foreach pin $members {
        lassign [slew_split::centre [$pin getBBox]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set cx [expr {$sx / [llength $members]}]
      set cy [expr {$sy / [llength $members]}]
      set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / $dbu}]
      if {$distance < $min_um} {
        puts [format "clock slew: leaves %d pins of %s, which stand %.1f um from its driver" [llength $members] $name $distance]
        continue
      }
      set step $share
      while {$step > 0.0 && [slew_split::inside_block $block [expr {$dx + $step * ($cx - $dx)}] [expr {$dy + $step * ($cy - $dy)}]]} {
        set step [expr {$step - 0.05}]
      }
      if {$step <= 0.0} {
        puts "clock slew: leaves [llength $members] pins of $name, whose line from the driver lies on a slice"
        continue
      }
      for {set index 1} {[$block findInst clock_slew_$index] ne "NULL"} {incr index} {}
      set buffer [odb::dbInst_create $block $buffer_master clock_slew_$index]
      set output [odb::dbNet_create $block clock_slew_${index}_clk]
      $output setSigType CLOCK
      $buffer setLocation [expr {int($dx + $step * ($cx - $dx))}] [expr {int($dy + $step * ($cy - $dy))}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set names {}
      foreach pin $members {
        $pin disconnect
        $pin connect $output
        lappend names [dict get $printed $pin]
      }
      # the load left on the net nearest to the buffer, whose wire stands for the buffer's
      set nearest ""
      set best 0
      lassign [slew_split::centre [$buffer getBBox]] bx by
      foreach pin [$net getITerms] {
        set new 0
        foreach record $added {
          if {[$pin getInst] eq [lindex $record 0]} {
            set new 1
          }
        }
        if {![$pin isInputSignal] || [$pin getInst] eq $buffer || $new} {
          continue
        }
        lassign [slew_split::centre [$pin getBBox]] x y
        set gap [expr {abs($x - $bx) + abs($y - $by)}]
        if {$nearest eq "" || $gap < $best} {
          set nearest $pin
          set best $gap
        }
      }
      lappend added [list $buffer $driver $nearest]
      puts [format "clock slew: %s on %s drives %d pins %.1f um from %s: %s" [$buffer getName] $name \
        [llength $members] $distance [[$driver getInst] getName] [join $names {, }]]
      if {$nearest ne ""} {
        puts [format "clock slew: %s stands %.1f um from %s, which stays on %s" [$buffer getName] \
          [expr {$best / $dbu}] [[$nearest getInst] getName] $name]
      }
    }
  }
  puts "clock slew: [llength $added] buffers"
  return [llength $added]
}

# The extraction read before the round knows neither the buffer's input pin nor its wire, so
# until the round's own extraction the wire delay from the driver to it is taken as that to the
# nearest load left on the net, and the same at every corner, as the wire's delay changes little
# between them (flow/rufiji_rtu/gate_clock_balance.tcl takes the wire to a moved clock pin so).
# Without it the buffer's pins would be read as clocked by up to the whole wire's delay early.
proc clock_slew::assume_wires {} {
  variable added
  foreach record $added {
    lassign $record buffer driver nearest
    set from [get_pins [string map {\\ ""} [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    set to [get_pins [string map {\\ ""} [$buffer getName]]/A]
    if {$nearest eq ""} {
      puts "clock slew: no load stays on the net of [$buffer getName]; its wire is taken as none"
      continue
    }
    set load [get_pins [string map {\\ ""} [[$nearest getInst] getName]/[[$nearest getMTerm] getName]]]
    set hop [expr {max(0.0, [get_property $load arrival_max_rise] - [get_property $from arrival_max_rise])}]
    foreach corner $::env(CORNERS) {
      set_assigned_delay -net -scene $corner -from $from -to $to $hop
    }
    puts [format "clock slew: wire to %s taken as %.1f ps, as to %s" [$buffer getName] $hop [get_full_name $load]]
  }
}
