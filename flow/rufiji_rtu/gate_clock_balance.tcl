# Clock edits of the top after its clock tree: each of the top's clock gates moves its gated
# registers toward the mean arrival of the top's registers on clk. The tree builder hangs the gates on delay chains of
# the slices' tree and balances them only coarsely: on top-13's routed layout at SS, the packer
# head gate's 379 registers were clocked 104 ps after the mean (the hold misses at FF from
# p2_data to head_low), the output registers' gates 54 and 84 ps after it (registers on port
# paths, which the sign-off wants within 5% of the period), and two gates 32 and 42 ps before it.
#
# A gate whose registers are late takes its clock pin to an earlier net of the chain it hangs
# on, as far back as its enable's setup slack allows; a gate whose registers are early gets
# delay buffers in front of its clock pin. Arrivals are the latest ones of the session (the slow
# corner's late arrival), on the parasitics that the caller has; the moves are chosen from these
# figures once, and the later stages' repairs and reports read what they gave.
#
# Callers: flow/rufiji_rtu/cts_post.tcl, on the placement estimate, and flow/rufiji_rtu/eco.tcl
# (not in the flow), on an extraction; both with the constraints of mode func.

namespace eval gate_balance {
  # Offsets within this band are left alone: a chain step or a delay buffer is about 25 ps, and
  # each move costs setup on the paths on one side of the gate. The band is two thirds of the
  # sign-off's limit for registers on port paths (5% of the period, 58.8 ps).
  variable band 40.0
  # setup slack that a gate's enable keeps when its clock pin moves earlier
  variable enable_margin 10.0
  variable delay_cell BUFx4_ASAP7_75t_L
  variable most_buffers 4
  # 0 where the parasitics are estimated, which then cover the new wires (assume_wire)
  variable assume_wires 1
}

# the clock gate (or "") that drives a register's clock pin, through buffers and inverters
proc gate_balance::gate_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
}

proc gate_balance::driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  error "gate balance: net [$net getName] has no driver"
}

# Where the caller has read an extraction (an ECO on the routed top), it knows neither the new
# pin on a net nor its wire, so until the next extraction the wire delay to the pin is taken as the gate's clock pin had it on
# its old net; without it, timing repair would see a moved gate up to 90 ps too early.
proc gate_balance::assume_wire {net load hop} {
  variable assumed
  variable assume_wires
  if {!$assume_wires} {
    return
  }
  set from [pin_of [driver_of $net]]
  set to [pin_of $load]
  set delay [expr {max(0.0, $hop)}]
  lappend assumed [list $from $to $delay]
  foreach corner $::env(CORNERS) {
    set_assigned_delay -net -scene $corner -from $from -to $to $delay
  }
}

# Where the parasitics are estimated, the estimate is made again after a pin moves between nets
# outside the resizer: on nets changed that way, insert_buffer stops (EST-0104).
proc gate_balance::estimate_again {} {
  variable assume_wires
  if {!$assume_wires} {
    estimate_parasitics -placement
  }
}

# the same wire delays again, once the extraction has been read anew for the round's repair
proc gate_balance::assume_wires_again {} {
  variable assumed
  foreach record [expr {[info exists assumed] ? $assumed : {}}] {
    lassign $record from to delay
    foreach corner $::env(CORNERS) {
      set_assigned_delay -net -scene $corner -from $from -to $to $delay
    }
  }
  puts "gate balance: [expr {[info exists assumed] ? [llength $assumed] : 0}] assumed wires set again"
}

proc gate_balance::pin_of {iterm} {
  return [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc gate_balance::arrival {iterm} {
  return [get_property [pin_of $iterm] arrival_max_rise]
}

proc gate_balance::enable_slack {gate} {
  return [get_property [pin_of [$gate findITerm ENA]] slack_max]
}

# the buffers upstream of a gate's clock pin along its chain, nearest first, as long as each has
# one input; each entry is {buffer input_net arrival_at_input}
proc gate_balance::chain {gate} {
  set taps {}
  set iterm [$gate findITerm CLK]
  for {set step 0} {$step < 24} {incr step} {
    set net [$iterm getNet]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      break
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    set input [$buffer findITerm A]
    if {[$input getNet] eq "NULL"} {
      break
    }
    lappend taps [list $buffer [$input getNet] [arrival $input] [arrival $driver]]
    set iterm $input
  }
  return $taps
}

proc gate_balance::run {block} {
  variable band
  variable enable_margin
  variable delay_cell
  variable most_buffers
  set groups [dict create]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "rtu_slice"} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set time [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $time}]
    incr count
    set gate [gate_of $iterm]
    if {$gate ne ""} {
      dict lappend groups [$gate getName] $time
    }
  }
  set mean [expr {$sum / $count}]
  puts [format "gate balance: mean arrival of %d top registers %.1f ps" $count $mean]
  set dbu [$block getDbUnitsPerMicron]
  dict for {name times} $groups {
    set gate [$block findInst $name]
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    set clock_pin [$gate findITerm CLK]
    set now [arrival $clock_pin]
    set slack [enable_slack $gate]
    if {abs($offset) <= $band} {
      puts [format "gate balance: %s (%d registers) %+.1f ps, left" $name [llength $times] $offset]
      continue
    }
    if {$offset > 0} {
      # earlier: the net of the chain whose arrival at this pin comes nearest the target; the
      # wire from the net to the gate is taken as it is now
      set allowed [expr {min($offset, $slack - $enable_margin)}]
      if {$allowed <= 0} {
        puts [format "gate balance: %s (%d registers) %+.1f ps, left: enable slack %.1f ps" \
          $name [llength $times] $offset $slack]
        continue
      }
      set taps [chain $gate]
      set hop [expr {$now - [lindex $taps 0 3]}]
      set best ""
      set best_error [expr {abs($offset)}]
      foreach tap $taps {
        lassign $tap buffer net at_input at_output
        # the arrival on the tap net is its buffer input's; the gate would see about that plus the hop
        set gain [expr {$now - ($at_input + $hop)}]
        if {$gain > $allowed + $band} {
          break
        }
        if {abs($offset - $gain) < $best_error} {
          set best $tap
          set best_error [expr {abs($offset - $gain)}]
        }
      }
      if {$best eq ""} {
        puts [format "gate balance: %s (%d registers) %+.1f ps, left: no earlier net within %.1f ps" \
          $name [llength $times] $offset $allowed]
        continue
      }
      lassign $best buffer net at_input
      $clock_pin disconnect
      $clock_pin connect $net
      assume_wire $net $clock_pin $hop
      estimate_again
      puts [format "gate balance: %s (%d registers) %+.1f ps, clock pin moved to %s (about %.1f ps earlier; enable slack %.1f ps)" \
        $name [llength $times] $offset [$net getName] [expr {$now - ($at_input + $hop)}] $slack]
    } else {
      set buffers [expr {min($most_buffers, int(round(-$offset / 25.0)))}]
      set location [$gate getLocation]
      set source_net [$clock_pin getNet]
      set hop [expr {$now - [arrival [driver_of $source_net]]}]
      for {set index 0} {$index < $buffers} {incr index} {
        set buffer_name ${name}_clock_delay_$index
        insert_buffer -buffer_cell $delay_cell -load_pins [pin_of $clock_pin] \
          -buffer_name $buffer_name -net_name $buffer_name
        set driver ""
        foreach pin [[$clock_pin getNet] getITerms] {
          if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
          }
        }
        $driver setLocation [lindex $location 0] [expr {[lindex $location 1] + 2 * $dbu}]
        $driver setPlacementStatus PLACED
        if {$index == 0} {
          assume_wire $source_net [$driver findITerm A] $hop
        }
      }
      puts [format "gate balance: %s (%d registers) %+.1f ps, %d delay buffers at its clock pin" \
        $name [llength $times] $offset $buffers]
    }
  }
}

# Clock-pin slew: on top-13's routed layout four registers of one closest-hit gate's leaf, 40 um
# from the leaf's buffer, saw 72 ps of clock slew at TT against the sign-off's 60 ps. Loads of a
# register leaf whose slew in this session (the slow corner's) exceeds the limit get a buffer of
# their own at their centre, driven from the same leaf.
#
# On an extraction, the new buffer's input net has none until the next one, so the wire to it is
# taken as the loads had it on the leaf net (assume_wire): without that, hold repair saw those registers clocked
# about 50 ps too early, and their scan links missed hold by 32 ps at FF in the first round's
# sign-off (top-13, u_closest_hit.g_lane[2].g_ray[0].t_q[2]).
namespace eval gate_balance {
  variable slew_limit 60.0
  variable leaf_cell BUFx6f_ASAP7_75t_L
}

proc gate_balance::fix_clock_slew {block} {
  variable slew_limit
  variable leaf_cell
  set far [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "rtu_slice"} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew > $slew_limit} {
      set inst [sta::sta_to_db_inst $cell]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      dict lappend far [[$iterm getNet] getName] [list $pin $iterm $slew]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  dict for {net_name loads} $far {
    set pins {}
    set x 0
    set y 0
    set worst 0.0
    foreach load $loads {
      lassign $load pin iterm slew
      lappend pins $pin
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      set worst [expr {max($worst, $slew)}]
    }
    set count [llength $pins]
    set leaf_driver [driver_of [[lindex $loads 0 1] getNet]]
    set hop 0.0
    foreach pin $pins {
      set hop [expr {max($hop, [get_property $pin arrival_max_rise] - [arrival $leaf_driver])}]
    }
    set name clock_slew_buffer_$index
    insert_buffer -buffer_cell $leaf_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -buffer_name $name -net_name clock_slew_net_$index
    set driver [driver_of [[lindex $loads 0 1] getNet]]
    [$driver getInst] setLocation [expr {$x / $count}] [expr {$y / $count}]
    [$driver getInst] setPlacementStatus PLACED
    assume_wire [[[$driver getInst] findITerm A] getNet] [[$driver getInst] findITerm A] $hop
    puts [format "clock slew: %d loads of %s up to %.1f ps get %s (wire to it taken as %.1f ps)" \
      $count $net_name $worst [[$driver getInst] getName] $hop]
    incr index
  }
  puts "clock slew: $index leaf buffers"
}

# Enable setup: the closest-hit gates hang on the slices' tree about 170 ps before their 129
# registers, so a result from the crossbar reaches the enable with that much less than a period.
# In top-13's sign-off after its ECO, 10 of the 399 failing endpoints at SS were these enables
# (worst -147.9 ps, u_crossbar.g_lanes[3].data_q[34] into g_lane[3].g_ray[3]), while each gate's
# registers had setup slack left on their own paths out. A gate whose enable misses setup takes
# delay buffers at its clock pin, which move the gate and its registers later alike: the path
# from its own registers to its enable keeps its slack, the paths into its registers gain and
# the paths out of them lose the delay. The delay stops where those paths out would keep less
# than out_margin; hold on the paths into the registers is left to the hold repair after it.
namespace eval gate_balance {
  variable out_margin 15.0
  variable enable_target 10.0
  variable skew_buffers 6
  # a BUFx4 at a clock gate's pin, with its short wire, at SS (top-13 after its ECO)
  variable buffer_step 25.0
}

# the worst setup slack of the paths out of a gate's registers, without those into its enable
proc gate_balance::worst_out {gate registers} {
  set enable [pin_of [$gate findITerm ENA]]
  set worst 1e30
  foreach path [find_timing_paths -from $registers -path_delay max -group_path_count 200 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path endpoint]] eq [get_full_name $enable]} continue
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc gate_balance::skew_enables {block} {
  variable out_margin
  variable enable_target
  variable skew_buffers
  variable buffer_step
  variable delay_cell
  set registers [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "rtu_slice"} continue
    set inst [sta::sta_to_db_inst $cell]
    set gate [gate_of [$inst findITerm [get_property $pin lib_pin_name]]]
    if {$gate ne ""} {
      dict lappend registers [$gate getName] $cell
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  dict for {name cells} $registers {
    set gate [$block findInst $name]
    set slack [enable_slack $gate]
    if {$slack >= $enable_target} continue
    set out [worst_out $gate $cells]
    set room [expr {$out - $out_margin}]
    set wanted [expr {int(ceil(($enable_target - $slack) / $buffer_step))}]
    set buffers [expr {min($skew_buffers, $wanted, int(floor($room / $buffer_step)))}]
    if {$buffers <= 0} {
      puts [format "enable skew: %s enable %.1f ps, left: paths out of its registers keep %.1f ps" $name $slack $out]
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set location [$gate getLocation]
    set source_net [$clock_pin getNet]
    set hop [expr {[arrival $clock_pin] - [arrival [driver_of $source_net]]}]
    for {set index 0} {$index < $buffers} {incr index} {
      set buffer_name ${name}_enable_delay_$index
      insert_buffer -buffer_cell $delay_cell -load_pins [pin_of $clock_pin] \
        -buffer_name $buffer_name -net_name $buffer_name
      set driver [driver_of [$clock_pin getNet]]
      [$driver getInst] setLocation [lindex $location 0] [expr {[lindex $location 1] + 2 * $dbu}]
      [$driver getInst] setPlacementStatus PLACED
      if {$index == 0} {
        assume_wire $source_net [[$driver getInst] findITerm A] $hop
      }
    }
    puts [format "enable skew: %s enable %.1f ps, paths out %.1f ps: %d delay buffers at its clock pin, now enable %.1f ps" \
      $name $slack $out $buffers [enable_slack $gate]]
    incr moved
  }
  puts "enable skew: $moved gates delayed"
}
