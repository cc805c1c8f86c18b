set project [file normalize [file join [file dirname [info script]] ..]]
set failures 0
set unjudged 0

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [env_or LEVEL ""]
set database [env_or ODB ""]
set chain_state [env_or CHAINS stitched]
set frozen [expr {[env_or RTL_FREEZE 0] eq "1"}]
set asked_items [split [string map {, " "} [env_or ITEMS ""]]]

proc asked {item} {
  return [expr {[llength $::asked_items] == 0 || [lsearch -exact $::asked_items $item] >= 0}]
}

proc result {item pass text} {
  if {![asked $item] && $item ni {level database settings check}} {
    return
  }
  if {$pass} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

proc finish {} {
  if {$::unjudged > 0} {
    puts "NOTE $::unjudged chain items not judged because CHAINS=unstitched; the floorplan is not accepted until they pass"
  }
  if {[llength $::asked_items] > 0} {
    puts "NOTE only these items were judged: $::asked_items"
  }
  if {$::failures > 0} {
    puts "check_floorplan $::level: FAIL, $::failures failed"
    exit 1
  }
  set scope {}
  if {$::unjudged > 0} {
    lappend scope "$::unjudged chain items not judged"
  }
  if {[llength $::asked_items] > 0} {
    lappend scope "only [join $::asked_items {, }] judged"
  }
  if {[llength $scope] > 0} {
    puts "check_floorplan $::level: PASS, [join $scope {, }]"
  } else {
    puts "check_floorplan $::level: PASS"
  }
  exit 0
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc names_of {objects {limit 4}} {
  set names {}
  foreach object [lrange $objects 0 [expr {$limit - 1}]] {
    lappend names [$object getName]
  }
  if {[llength $objects] > $limit} {
    lappend names "and [expr {[llength $objects] - $limit}] more"
  }
  return [join $names ", "]
}

# inputs
if {$level ni {rtu_slice rufiji_rtu}} {
  result level 0 "LEVEL is '$level', expected rtu_slice or rufiji_rtu"
  finish
}
if {$chain_state ni {stitched unstitched}} {
  result settings 0 "CHAINS is '$chain_state', expected unstitched or nothing"
  finish
}
set known_items {utilization srams sram_channels channels_open read_data_end port_edge layers supply_pins
  slices slice_ports channels notch pins scan_flops chains chain_members chain_ends}
foreach item $asked_items {
  if {$item ni $known_items} {
    result settings 0 "ITEMS names '$item', which is not an item of this check"
    finish
  }
}
if {$database eq "" || ![file readable $database]} {
  result database 0 "placed database '$database' cannot be read (set ODB)"
  finish
}
if {[catch {read_db $database} message]} {
  result database 0 "read_db $database failed: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  result database 0 "$database holds no block"
  finish
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set settings_file [file join $project flow $level config.mk]
set settings {}
if {[catch {open $settings_file} channel]} {
  result settings 0 "flow settings $settings_file cannot be read"
} else {
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
}

# cell classes
proc cell_kind {master} {
  set name [$master getName]
  if {[info exists ::kinds($name)]} {
    return $::kinds($name)
  }
  set inputs 0
  set outputs 0
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [$mterm getName]
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  if {[$master isBlock]} {
    set kind block
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {"CLK" in $pins} {
    set kind register
  } elseif {$inputs == 1 && $outputs == 1} {
    if {[regexp {^(INV|CKINV)} $name]} {
      set kind inverter
    } else {
      set kind buffer
    }
  } else {
    set kind logic
  }
  set ::kinds($name) $kind
  return $kind
}

proc is_port {pin} {
  return [string match *dbBTerm* $pin]
}

proc pin_name {pin} {
  if {[is_port $pin]} {
    return [$pin getName]
  }
  return [[$pin getMTerm] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads reached from a net through buffers and inverters (and clock gates, with gates set), each
# with the parity of the inversions on the way. Output ports come back as bterms.
# True when the net comes from the scan_en port, directly or through buffers.
proc from_scan_en {net} {
  for {set steps 0} {$net ne "NULL" && $steps < 100} {incr steps} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [cell_kind [[$iterm getInst] getMaster]] eq "buffer"} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return 0
}

# A two-input AND whose other input is scan_en passes a chain end to its port in mode shift.
proc is_scan_out_gate {inst iterm} {
  if {![regexp {^AND2x} [[$inst getMaster] getName]]} {
    return 0
  }
  set others {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getMTerm] ne [$iterm getMTerm]} {
      lappend others $input
    }
  }
  return [expr {[llength $others] == 1 && [from_scan_en [[lindex $others 0] getNet]]}]
}

proc loads_of {net {gates 0}} {
  set found {}
  set pending [list [list $net 0]]
  array set seen {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [info exists seen($net,$parity)]} {
      continue
    }
    set seen($net,$parity) 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind [$inst getMaster]]
      if {$kind eq "buffer"} {
        lappend pending [list [output_net $inst] $parity]
      } elseif {$kind eq "inverter"} {
        lappend pending [list [output_net $inst] [expr {1 - $parity}]]
      } elseif {[is_scan_out_gate $inst $iterm]} {
        lappend pending [list [output_net $inst] $parity]
      } elseif {$gates && $kind eq "gate" && [$mterm getName] eq "CLK"} {
        lappend pending [list [output_net $inst] $parity]
      } else {
        lappend found [list $iterm $parity]
      }
    }
  }
  return $found
}

# placed objects
set registers {}
set scan_enable_pins {}
set srams {}
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  if {$kind eq "register"} {
    lappend registers $inst
  }
  if {$kind in {register gate} && [$inst findITerm SE] ne "NULL"} {
    lappend scan_enable_pins [$inst findITerm SE]
  }
  if {[$master getName] eq "fakeram_256x128"} {
    lappend srams $inst
  }
  if {[$master getName] eq "rtu_slice"} {
    lappend slices $inst
  }
}

set signal_ports {}
set supply_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_ports $bterm
  } else {
    lappend signal_ports $bterm
  }
}

proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}

proc routing_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

# routing layers: settings and pins
proc check_layers {top_layer} {
  set top [routing_level $top_layer]
  set problems {}
  foreach name {IO_PLACER_H IO_PLACER_V} {
    if {![dict exists $::settings $name]} {
      lappend problems "$name not set"
      continue
    }
    set value [dict get $::settings $name]
    set setting_level [routing_level $value]
    if {$setting_level < 0} {
      lappend problems "$name is $value, not a routing layer"
    } elseif {$setting_level > $top} {
      lappend problems "$name is $value"
    }
  }
  set max_layer [expr {[dict exists $::settings MAX_ROUTING_LAYER] ? [dict get $::settings MAX_ROUTING_LAYER] : "not set"}]
  if {$max_layer ne $top_layer} {
    lappend problems "MAX_ROUTING_LAYER is $max_layer, planned $top_layer"
  }
  set high {}
  set unplaced {}
  foreach bterm $::signal_ports {
    set boxes [pin_boxes $bterm]
    if {[llength $boxes] == 0} {
      lappend unplaced $bterm
    }
    foreach box $boxes {
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        lappend high $bterm
        break
      }
    }
  }
  if {[llength $high] > 0} {
    lappend problems "[llength $high] signal pins above $top_layer ([names_of $high])"
  }
  if {[llength $unplaced] > 0} {
    lappend problems "[llength $unplaced] signal pins have no placed shape ([names_of $unplaced])"
  }
  if {[llength $::signal_ports] == 0} {
    lappend problems "no signal ports"
  }
  set figure "MAX_ROUTING_LAYER $max_layer, [llength $::signal_ports] signal pins at or below $top_layer"
  if {[llength $problems] > 0} {
    result layers 0 "[join $problems {; }] (planned: nothing routed or pinned above $top_layer)"
  } else {
    result layers 1 $figure
  }
}

# scan flops and scan enable
proc check_scan_flops {} {
  set plain {}
  foreach inst $::registers {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
      lappend plain $inst
    }
  }
  set enable [$::block findBTerm scan_en]
  set reached {}
  set inverted 0
  if {$enable ne "NULL"} {
    foreach load [loads_of [$enable getNet]] {
      lassign $load pin parity
      if {[is_port $pin] || [pin_name $pin] ne "SE"} {
        continue
      }
      if {$parity} {
        incr inverted
      } else {
        set on_enable([$pin getInst]) 1
      }
    }
  }
  set missing {}
  foreach pin $::scan_enable_pins {
    if {![info exists on_enable([$pin getInst])]} {
      lappend missing [$pin getInst]
    }
  }
  set problems {}
  if {$enable eq "NULL"} {
    lappend problems "no scan_en port"
  }
  if {[llength $::registers] == 0} {
    lappend problems "no registers found"
  }
  if {[llength $plain] > 0} {
    lappend problems "[llength $plain] registers without scan ([names_of $plain])"
  }
  if {[llength $missing] > 0} {
    lappend problems "[llength $missing] SE pins not driven by scan_en ([names_of $missing])"
  }
  if {$inverted > 0} {
    lappend problems "$inverted SE pins see scan_en inverted"
  }
  set figure "[llength $::registers] registers, [llength $::scan_enable_pins] SE pins (flops and clock gates)"
  if {[llength $problems] > 0} {
    result scan_flops 0 "[join $problems {; }]; $figure"
  } else {
    result scan_flops 1 "$figure, every register a scan flop, every SE on scan_en"
  }
}

# Follows scan_in[index] to scan_out[index] through scan flops, buffers and hardened blocks.
# Returns the flops in order, the blocks passed as {instance chain}, and an error or "".
proc trace_chain {index} {
  set flops {}
  set blocks {}
  set port [$::block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    return [list {} {} "no port scan_in\[$index\]"]
  }
  set net [$port getNet]
  set steps 0
  while {1} {
    if {$net eq "NULL"} {
      return [list $flops $blocks "open after [expr {[llength $flops] > 0 ? [[lindex $flops end] getName] : "scan_in\[$index\]"}]"]
    }
    set next {}
    foreach load [loads_of $net] {
      set pin [lindex $load 0]
      if {[is_port $pin]} {
        if {[string match scan_out* [$pin getName]]} {
          lappend next [list port $pin]
        }
        continue
      }
      set inst [$pin getInst]
      set kind [cell_kind [$inst getMaster]]
      set pin_name [pin_name $pin]
      if {$kind eq "register" && $pin_name eq "SI"} {
        lappend next [list flop $inst]
      } elseif {$kind eq "block" && [regexp {^scan_in\[(\d+)\]$} $pin_name -> inner]} {
        lappend next [list block $inst $inner]
      }
    }
    set after [expr {[llength $flops] > 0 ? [[lindex $flops end] getName] : "scan_in\[$index\]"}]
    if {[llength $next] == 0} {
      return [list $flops $blocks "ends after $after without reaching scan_out\[$index\]"]
    }
    if {[llength $next] > 1} {
      return [list $flops $blocks "forks into [llength $next] scan loads after $after"]
    }
    lassign [lindex $next 0] kind object inner
    switch $kind {
      port {
        if {[$object getName] ne "scan_out\[$index\]"} {
          return [list $flops $blocks "reaches [$object getName] instead of scan_out\[$index\]"]
        }
        return [list $flops $blocks ""]
      }
      flop {
        if {[info exists ::on_chain($object)]} {
          return [list $flops $blocks "reaches [$object getName] again, which is on chain $::on_chain($object)"]
        }
        set ::on_chain($object) $index
        lappend flops $object
        set net [output_net $object]
      }
      block {
        lappend blocks [list $object $inner]
        set inner_out [$object findITerm "scan_out\[$inner\]"]
        set net [expr {$inner_out eq "NULL" ? "NULL" : [$inner_out getNet]}]
      }
    }
    if {[incr steps] > 1000000} {
      return [list $flops $blocks "does not end"]
    }
  }
}

# Chain i below block_chains runs through slice i / per_block on its chain i % per_block, and
# the chains after them hold the level's own flops.
proc check_chains {planned block_chains per_block last_domain_chain last_domain_registers} {
  if {$::chain_state eq "unstitched"} {
    foreach item {chains chain_members chain_ends} {
      if {[asked $item]} {
        puts "NOT JUDGED $item: chains not stitched (CHAINS=unstitched)"
        incr ::unjudged
      }
    }
    return
  }
  set count 0
  set outputs 0
  foreach bterm $::signal_ports {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
      incr count
    } elseif {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
      incr outputs
    }
  }
  set problems {}
  if {$count != $planned || $outputs != $planned} {
    lappend problems "$count scan_in and $outputs scan_out ports, planned $planned"
  }
  set lengths {}
  set ends {}
  set members {}
  for {set index 0} {$index < $planned} {incr index} {
    lassign [trace_chain $index] flops blocks error
    if {$error ne ""} {
      lappend problems "chain $index $error"
    }
    lappend lengths [llength $flops]
    if {[llength $flops] > 0} {
      lappend ends [lindex $flops end]
    }
    if {$index < $block_chains} {
      set slice_index [expr {$index / $per_block}]
      set inner_index [expr {$index % $per_block}]
      set expected [list "u_slice$slice_index" $inner_index]
      set passed {}
      foreach pass $blocks {
        lappend passed [list [[lindex $pass 0] getName] [lindex $pass 1]]
      }
      if {$passed ne [list $expected]} {
        lappend members "chain $index passes [expr {[llength $passed] ? $passed : "no slice"}], planned slice chain $expected"
      }
      if {[llength $flops] > 0} {
        lappend members "chain $index holds [llength $flops] top flops, planned none"
      }
    } elseif {[llength $blocks] > 0} {
      lappend members "chain $index passes slices [llength $blocks] times, planned none"
    }
    if {$index == $last_domain_chain} {
      foreach flop $flops {
        if {![info exists ::in_last_domain($flop)]} {
          lappend members "chain $index holds [$flop getName], which is not a $last_domain_registers register"
          break
        }
      }
    }
  }
  set off_chain {}
  foreach inst $::registers {
    if {![info exists ::on_chain($inst)]} {
      lappend off_chain $inst
    }
  }
  if {[llength $off_chain] > 0} {
    lappend members "[llength $off_chain] registers on no chain ([names_of $off_chain])"
  }
  if {$last_domain_chain >= 0} {
    set stray {}
    set domain_count 0
    foreach inst [array names ::in_last_domain] {
      incr domain_count
      if {[info exists ::on_chain($inst)] && $::on_chain($inst) != $last_domain_chain} {
        lappend stray $inst
      }
    }
    if {$domain_count == 0} {
      lappend members "no $last_domain_registers registers found"
    }
    if {[llength $stray] > 0} {
      lappend members "[llength $stray] $last_domain_registers registers on chains other than $last_domain_chain ([names_of $stray])"
    }
  }

  set figure "lengths [join $lengths { }]"
  if {[llength $lengths] > 0} {
    set figure "$planned chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  }
  if {[llength $problems] > 0} {
    result chains 0 "[join [lrange $problems 0 5] {; }]; $figure"
  } else {
    result chains 1 "$figure, each from scan_in\[j\] to scan_out\[j\] through scan flops"
  }
  if {[llength $members] > 0} {
    result chain_members 0 [join [lrange $members 0 5] "; "]
  } else {
    result chain_members 1 "every register on exactly one chain[expr {$per_block > 0 ? ", chain 4s+j through slice s pin j" : ""}][expr {$last_domain_chain >= 0 ? ", $last_domain_registers registers on chain $last_domain_chain alone" : ""}]"
  }

  # a synchronizer's first stage can go metastable, so it must not drive a scan output
  set bad_ends {}
  foreach flop $ends {
    if {[regexp {(^|[./])stage1_q} [$flop getName]]} {
      lappend bad_ends $flop
    }
  }
  set expected_ends [expr {$planned - $block_chains}]
  if {[llength $ends] < $expected_ends} {
    result chain_ends 0 "[llength $ends] chains end on a flop, planned $expected_ends"
  } elseif {[llength $bad_ends] > 0} {
    result chain_ends 0 "[llength $bad_ends] chains end on a synchronizer first stage ([names_of $bad_ends])"
  } else {
    result chain_ends 1 "no chain ends on a synchronizer first stage ([llength $ends] chain ends seen)"
  }
}

# slice
proc check_slice {} {
  set core_box [box_um $::core]
  lassign $core_box core_left core_bottom core_right core_top
  lassign [box_um $::die] die_left die_bottom die_right die_top

  # utilization, binding at RTL freeze
  # Utilization is standard cells, taps included and fill left out, plus the SRAMs, over the core.
  # Before the freeze the band is 5 points either way, about a sixth of the cell area, for the
  # buffering and sizing that a trial netlist has yet to settle. At the freeze the outline is set
  # to the netlist, and one row or one site column moves the figure by less than half a point.
  set planned 53.0
  set tolerance [expr {$::frozen ? 0.5 : 5.0}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match FILLER* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
  if {$cell_area <= 0.0} {
    result utilization 0 "no standard cells placed"
  } else {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set figure [format "%.1f%%, cells %.0f um2 and SRAMs %.0f um2 in the %.1f x %.1f um core, planned %.0f%% +- %.1f %s" \
      $utilization $cell_area $macro_area [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
      $planned $tolerance [expr {$::frozen ? "at RTL freeze" : "before RTL freeze"}]]
    result utilization [expr {abs($utilization - $planned) <= $tolerance}] $figure
  }

  # SRAMs upright from west: R0, MY, R0
  set placed {}
  foreach sram $::srams {
    if {[$sram isPlaced]} {
      lappend placed [list $sram [um [[$sram getBBox] xMin]]]
    }
  }
  set placed [lsort -real -index 1 $placed]
  set orients {}
  set upright 1
  foreach entry $placed {
    set sram [lindex $entry 0]
    lappend orients [$sram getOrient]
    set box [$sram getBBox]
    if {[$box getDY] <= [$box getDX]} {
      set upright 0
    }
  }
  set figure "[llength $::srams] fakeram_256x128, [llength $placed] placed, from west: [join $orients { }]"
  set sram_ok [expr {[llength $::srams] == 3 && [llength $placed] == 3 && $upright && $orients eq {R0 MY R0}}]
  result srams $sram_ok "$figure[expr {$upright ? ", upright" : ", not all upright"}] (planned three upright: R0 MY R0)"
  if {[llength $placed] != 3} {
    foreach item {sram_channels read_data_end} {
      result $item 0 "needs three placed fakeram_256x128, found [llength $placed]"
    }
    return
  }

  # pin side and read-data end of each SRAM
  set sides {}
  set read_ends {}
  foreach entry $placed {
    set sram [lindex $entry 0]
    lassign [box_um [$sram getBBox]] left bottom right top
    set read_y 0.0
    set read_count 0
    set write_y 0.0
    set write_count 0
    set pin_x 0.0
    set pin_count 0
    foreach iterm [$sram getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set name [[$iterm getMTerm] getName]
      lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
      set pin_x [expr {$pin_x + ($x0 + $x1) / 2.0}]
      incr pin_count
      if {[string match rd_out* $name]} {
        set read_y [expr {$read_y + ($y0 + $y1) / 2.0}]
        incr read_count
      } elseif {[string match wd_in* $name]} {
        set write_y [expr {$write_y + ($y0 + $y1) / 2.0}]
        incr write_count
      }
    }
    if {$pin_count == 0 || $read_count == 0 || $write_count == 0} {
      lappend sides none
      lappend read_ends none
      continue
    }
    lappend sides [expr {$pin_x / $pin_count < ($left + $right) / 2.0 ? "west" : "east"}]
    set read_y [expr {$read_y / $read_count}]
    set write_y [expr {$write_y / $write_count}]
    set toward_ports [expr {$read_y < $write_y}]
    set against_north [expr {$core_top - $top < $bottom - $core_bottom}]
    lappend read_ends [expr {$toward_ports && $against_north ? "south" : "wrong"}]
  }

  # channels: own 8 um on the west, backs together, shared 16 um
  lassign [box_um [[lindex $placed 0 0] getBBox]] left0 bottom0 right0 top0
  lassign [box_um [[lindex $placed 1 0] getBBox]] left1 bottom1 right1 top1
  lassign [box_um [[lindex $placed 2 0] getBBox]] left2 bottom2 right2 top2
  set own [expr {$left0 - $core_left}]
  set backs [expr {$left1 - $right0}]
  set shared [expr {$left2 - $right1}]
  set row_width [expr {$right2 - $core_left}]
  set figure [format "own channel %.2f um, backs %.2f um apart, shared channel %.2f um, row %.1f um, pins face %s" \
    $own $backs $shared $row_width [join $sides /]]
  # within 1 um: the flow rounds the channels to sites and tracks, which moves them by less than 0.1 um
  set channel_ok [expr {abs($own - 8.0) <= 1.0 && $backs >= 0.0 && $backs <= 1.0 && abs($shared - 16.0) <= 1.0 && $sides eq {west east west}}]
  result sram_channels $channel_ok "$figure (planned 8 +- 1, 0 to 1, 16 +- 1, pins west/east/west)"

  # the channels stay open to placement for the hold buffers on the SRAM inputs
  set open_problems {}
  set open_figures {}
  foreach {name x0 x1} [list own $core_left $left0 shared $right1 $left2] {
    set y0 [tcl::mathfunc::max $bottom0 $bottom1 $bottom2]
    set y1 [tcl::mathfunc::min $top0 $top1 $top2]
    set covered 0.0
    foreach row [$::block getRows] {
      lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
      set dx [expr {min($rx1, $x1) - max($rx0, $x0)}]
      set dy [expr {min($ry1, $y1) - max($ry0, $y0)}]
      if {$dx > 0 && $dy > 0} {
        set covered [expr {$covered + $dx * $dy}]
      }
    }
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set share [expr {$area > 0 ? 100.0 * $covered / $area : 0.0}]
    lappend open_figures [format "%s %.0f%%" $name $share]
    # the 1 um macro halo takes 1 of 8 um and 2 of 16 um, so 80% of either channel has rows
    if {$share < 80.0} {
      lappend open_problems "$name channel rows cover [format %.0f $share]%"
    }
    foreach blockage [$::block getBlockages] {
      lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
      if {min($bx1, $x1) > max($bx0, $x0) && min($by1, $y1) > max($by0, $y0)} {
        lappend open_problems "placement blockage in the $name channel"
      }
    }
  }
  set figure "rows cover [join $open_figures {, }] of the SRAM channels"
  if {[llength $open_problems] > 0} {
    result channels_open 0 "[join $open_problems {; }]; $figure (planned at least 80%, no blockage)"
  } else {
    result channels_open 1 $figure
  }

  result read_data_end [expr {$read_ends eq {south south south}}] \
    "read-data ends from west: [join $read_ends { }] (planned south, toward the tester and the port edge, with the SRAMs against the north edge)"

  # every signal pin on the south edge
  set off_edge {}
  set unplaced {}
  foreach bterm $::signal_ports {
    set boxes [pin_boxes $bterm]
    if {[llength $boxes] == 0} {
      lappend unplaced $bterm
      continue
    }
    foreach box $boxes {
      if {[$box yMin] != [$::die yMin]} {
        lappend off_edge $bterm
        break
      }
    }
  }
  if {[llength $off_edge] + [llength $unplaced] > 0} {
    set problems {}
    if {[llength $off_edge] > 0} {
      lappend problems "[llength $off_edge] signal pins off the south edge ([names_of $off_edge])"
    }
    if {[llength $unplaced] > 0} {
      lappend problems "[llength $unplaced] signal pins not placed ([names_of $unplaced])"
    }
    result port_edge 0 "[join $problems {; }], of [llength $::signal_ports]"
  } else {
    result port_edge [expr {[llength $::signal_ports] > 0}] "[llength $::signal_ports] signal pins on the south edge"
  }

  check_layers M6

  # supply pins on M6, where the top's stacked vias land
  set wrong {}
  set supply_names {}
  foreach bterm $::supply_ports {
    lappend supply_names [$bterm getName]
    set boxes [pin_boxes $bterm]
    if {[llength $boxes] == 0} {
      lappend wrong "[$bterm getName] has no pin shape"
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "M6"} {
        lappend wrong "[$bterm getName] on $layer"
        break
      }
    }
  }
  if {[lsort $supply_names] ne {VDD VSS}} {
    lappend wrong "supply ports are {[join $supply_names { }]}, planned VDD VSS"
  }
  if {[llength $wrong] > 0} {
    result supply_pins 0 [join $wrong "; "]
  } else {
    result supply_pins 1 "VDD and VSS pins on M6 only"
  }

  check_scan_flops
  check_chains 4 0 0 -1 ""
}

# top
proc check_top {} {
  lassign [box_um $::die] die_left die_bottom die_right die_top
  lassign [box_um $::core] core_left core_bottom core_right core_top

  # registers clocked by reg_clk, through the clock tree and clock gates
  set reg_clock [$::block findBTerm reg_clk]
  if {$reg_clock ne "NULL"} {
    foreach load [loads_of [$reg_clock getNet] 1] {
      set pin [lindex $load 0]
      if {[is_port $pin]} {
        continue
      }
      set inst [$pin getInst]
      if {[cell_kind [$inst getMaster]] eq "register" && [pin_name $pin] eq "CLK"} {
        set ::in_last_domain($inst) 1
      }
    }
  }

  # slices: upper row 0 to 2 R0, lower row 3 and 4, the top column, 5 to 7 MX
  set by_index {}
  set problems {}
  foreach inst $::slices {
    if {![regexp {^u_slice([0-9]+)$} [$inst getName] -> index]} {
      lappend problems "unexpected slice instance [$inst getName]"
      continue
    }
    if {![$inst isPlaced]} {
      lappend problems "[$inst getName] not placed"
      continue
    }
    dict set by_index $index $inst
  }
  set have_all [expr {[dict size $by_index] == 8}]
  for {set index 0} {$index < 8} {incr index} {
    if {![dict exists $by_index $index]} {
      lappend problems "u_slice$index missing or unplaced"
    }
  }
  if {!$have_all} {
    result slices 0 "[join $problems {; }] (planned u_slice0 to u_slice7)"
    foreach item {slice_ports channels notch pins} {
      result $item 0 "needs eight placed slices"
    }
    check_layers M7
    check_scan_flops
    check_chains 36 32 4 35 reg_clk
    return
  }
  foreach index {0 1 2 3 4 5 6 7} {
    set inst [dict get $by_index $index]
    set box($index) [box_um [$inst getBBox]]
    set orient($index) [$inst getOrient]
  }
  set upper {0 1 2}
  set lower {3 4 5 6 7}
  foreach index $upper {
    if {$orient($index) ne "R0"} {
      lappend problems "u_slice$index is $orient($index), planned R0"
    }
    if {[lindex $box($index) 1] != [lindex $box(0) 1]} {
      lappend problems "u_slice$index is off the upper row"
    }
  }
  foreach index $lower {
    if {$orient($index) ne "MX"} {
      lappend problems "u_slice$index is $orient($index), planned MX"
    }
    if {[lindex $box($index) 1] != [lindex $box(3) 1]} {
      lappend problems "u_slice$index is off the lower row"
    }
  }
  set lower_top [lindex $box(3) 3]
  set upper_bottom [lindex $box(0) 1]
  set spine [expr {$upper_bottom - $lower_top}]
  if {$spine <= 0} {
    lappend problems "the upper row is not above the lower row"
  }
  foreach row [list $upper $lower] {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      if {[lindex $box($west) 2] > [lindex $box($east) 0]} {
        lappend problems "u_slice$west is not west of u_slice$east"
      }
    }
  }

  # the top column is the gap between slices 4 and 5, with slice 2 over it
  set column_left [lindex $box(4) 2]
  set column_right [lindex $box(5) 0]
  set slice_width [expr {[lindex $box(0) 2] - [lindex $box(0) 0]}]
  if {[lindex $box(2) 0] < $column_left || [lindex $box(2) 2] > $column_right} {
    lappend problems [format "u_slice2 (x %.1f to %.1f) is not over the top column (x %.1f to %.1f)" \
      [lindex $box(2) 0] [lindex $box(2) 2] $column_left $column_right]
  }
  set figure [format "upper row %s at y %.1f, lower row %s at y %.1f, spine %.1f um, top column x %.1f to %.1f" \
    "$orient(0) $orient(1) $orient(2)" $upper_bottom "$orient(3) $orient(4) $orient(5) $orient(6) $orient(7)" \
    [lindex $box(3) 1] $spine $column_left $column_right]
  if {[llength $problems] > 0} {
    result slices 0 "[join $problems {; }]; $figure"
  } else {
    result slices 1 $figure
  }

  # every slice's ports face the spine
  set facing {}
  foreach index {0 1 2 3 4 5 6 7} {
    set inst [dict get $by_index $index]
    set total 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
      set total [expr {$total + ($y0 + $y1) / 2.0}]
      incr count
    }
    lassign $box($index) x0 y0 x1 y1
    set middle [expr {($y0 + $y1) / 2.0}]
    if {$count == 0} {
      lappend facing "u_slice$index has no signal pins"
    } elseif {($total / $count < $middle) != ($index < 3)} {
      lappend facing "u_slice$index ports face away from the spine"
    }
  }
  if {[llength $facing] > 0} {
    result slice_ports 0 [join $facing "; "]
  } else {
    result slice_ports 1 "every slice's ports face the spine"
  }

  # plain channels between neighbouring slices
  set widths {}
  set too_wide {}
  foreach {west east} {0 1 1 2 3 4 5 6 6 7} {
    set width [expr {[lindex $box($east) 0] - [lindex $box($west) 2]}]
    lappend widths [format "%d-%d %.2f" $west $east $width]
    if {$width > 12.0 || $width < 0.0} {
      lappend too_wide [format "%d-%d %.2f um" $west $east $width]
    }
  }
  if {[llength $too_wide] > 0} {
    result channels 0 "[join $too_wide {, }] (limit 12 um); all: [join $widths {, }]"
  } else {
    result channels 1 "channels [join $widths {, }] um, limit 12 um"
  }

  # the notch is the L1 and texture block: no rows, no cells and blocked on every layer
  set notch {}
  foreach blockage [$::block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$bbox xMax] >= [$::die xMax] && [$bbox yMax] >= [$::die yMax]} {
      if {$notch eq "" || [$bbox getDX] * [$bbox getDY] > [lindex $notch 4]} {
        set notch [concat [box_um $bbox] [expr {[$bbox getDX] * [$bbox getDY]}]]
      }
    }
  }
  if {$notch eq ""} {
    result notch 0 "no placement blockage at the northeast corner of the die"
  } else {
    lassign $notch x0 y0 x1 y1
    set problems {}
    set width_share [expr {($x1 - $x0) / ($die_right - $die_left)}]
    set height_share [expr {($y1 - $y0) / ($die_top - $die_bottom)}]
    if {$width_share < 0.4 || $width_share > 0.6 || $height_share < 0.4 || $height_share > 0.6} {
      lappend problems [format "the notch is %.0f%% of the width and %.0f%% of the height, planned about half" \
        [expr {100 * $width_share}] [expr {100 * $height_share}]]
    }
    if {$x0 < [lindex $box(2) 2] - 1e-3 || $x0 - [lindex $box(2) 2] > 12.0 || $y0 < $upper_bottom - 1e-3} {
      lappend problems [format "the notch starts at x %.1f y %.1f, planned at the east edge of u_slice2 (%.1f) above the spine (%.1f)" \
        $x0 $y0 [lindex $box(2) 2] $upper_bottom]
    }
    set notch_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set open_layers {}
    foreach layer [$::tech getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set covered 0.0
      foreach obstruction [$::block getObstructions] {
        set obstruction_box [$obstruction getBBox]
        if {[[$obstruction_box getTechLayer] getName] ne [$layer getName]} {
          continue
        }
        lassign [box_um $obstruction_box] ox0 oy0 ox1 oy1
        set dx [expr {min($ox1, $x1) - max($ox0, $x0)}]
        set dy [expr {min($oy1, $y1) - max($oy0, $y0)}]
        if {$dx > 0 && $dy > 0} {
          set covered [expr {$covered + $dx * $dy}]
        }
      }
      if {$covered < 0.999 * $notch_area} {
        lappend open_layers [$layer getName]
      }
    }
    if {[llength $open_layers] > 0} {
      lappend problems "no routing obstruction over the notch on [join $open_layers { }]"
    }
    set inside_rows 0
    foreach row [$::block getRows] {
      lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
      if {min($rx1, $x1) > max($rx0, $x0) && min($ry1, $y1) > max($ry0, $y0)} {
        incr inside_rows
      }
    }
    if {$inside_rows > 0} {
      lappend problems "$inside_rows rows reach into the notch"
    }
    set inside {}
    foreach inst [$::block getInsts] {
      if {![$inst isPlaced]} {
        continue
      }
      lassign [box_um [$inst getBBox]] ix0 iy0 ix1 iy1
      if {min($ix1, $x1) > max($ix0, $x0) && min($iy1, $y1) > max($iy0, $y0)} {
        lappend inside $inst
      }
    }
    if {[llength $inside] > 0} {
      lappend problems "[llength $inside] instances in the notch ([names_of $inside])"
    }
    set figure [format "notch x %.1f to %.1f, y %.1f to %.1f (%.0f x %.0f um of a %.0f x %.0f um die)" \
      $x0 $x1 $y0 $y1 [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]]
    if {[llength $problems] > 0} {
      result notch 0 "[join $problems {; }]; $figure"
    } else {
      result notch 1 "$figure, placement blockage, obstruction on every routing layer, no rows or cells"
    }
  }

  # link, clock and reset pins on the south edge under the top column, register port and scan on
  # the west edge of the spine
  set misplaced {}
  set south_count 0
  set west_count 0
  foreach bterm $::signal_ports {
    set name [$bterm getName]
    if {[regexp {^(clk|rst_n|trv_|dist_|hit_)} $name]} {
      set edge south
      incr south_count
    } elseif {[regexp {^(reg_|scan_)} $name]} {
      set edge west
      incr west_count
    } else {
      lappend misplaced "$name is not a planned port"
      continue
    }
    set boxes [pin_boxes $bterm]
    if {[llength $boxes] == 0} {
      lappend misplaced "$name has no placed shape"
      continue
    }
    set ok 1
    foreach pin_box $boxes {
      lassign [box_um $pin_box] px0 py0 px1 py1
      if {$edge eq "south"} {
        set ok [expr {$ok && [$pin_box yMin] == [$::die yMin] && $px0 >= $column_left && $px1 <= $column_right}]
      } else {
        set ok [expr {$ok && [$pin_box xMin] == [$::die xMin] && $py0 >= $lower_top && $py1 <= $upper_bottom}]
      }
    }
    if {!$ok} {
      lappend misplaced "$name off the $edge span"
    }
  }
  set figure [format "%d pins on the south edge at x %.1f to %.1f, %d on the west edge at y %.1f to %.1f" \
    $south_count $column_left $column_right $west_count $lower_top $upper_bottom]
  if {[llength $misplaced] > 0} {
    result pins 0 "[llength $misplaced] pins misplaced ([join [lrange $misplaced 0 3] {, }]); planned $figure"
  } else {
    result pins 1 $figure
  }

  check_layers M7
  check_scan_flops
  check_chains 36 32 4 35 reg_clk
}

if {[catch {
  if {$level eq "rtu_slice"} {
    check_slice
  } else {
    check_top
  }
} message]} {
  result check 0 "the check stopped: $message"
}
finish
