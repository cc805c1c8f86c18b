# Procedures shared by the ECO stages of the slice and the top (flow/*/eco.tcl): read one
# extraction for each corner, report slack per corner, and put a repaired routed database back
# in order (only new and resized cells legalized, new wiring for the nets they touched).

# one extraction, read for each corner
proc read_corners {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "eco %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end
  }
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    set names {}
    foreach pin [$net getITerms] {
      lappend names [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells that repair left alone are locked, so that only new and resized cells are legalized.
# Then every net whose pins changed or moved loses its wiring, for the incremental global route
# that the caller started to route again. Returns the number of nets rerouted.
#
# New and resized cells keep a site free on each side: abutting an unchanged cell, a new one
# took the last access point of its scan enable pin in the slice's first ECO at the frozen
# outline, and detailed routing stopped (DRT-1231).
proc eco_legalize_and_unroute {block masters_before pins_before} {
  set locked {}
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
      lappend moved [get_cells -quiet [$inst getName]]
      # off the site grid by one unit, so that the legalizer places each of them anew with
      # its padding, also where it already stood legally against an unchanged neighbour
      set location [$inst getLocation]
      $inst setLocation [expr {[lindex $location 0] + 1}] [lindex $location 1]
    }
  }
  if {[llength $moved]} {
    set_placement_padding -instances $moved -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set pins_after [net_pins $block]
  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    incr changed
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed new or resized cells, [dict size $touched] nets rerouted"
  return [dict size $touched]
}

# Routes the touched nets in the incremental global route that the caller started, and in
# detail; fills, writes 5_4_eco.odb and, for the finish stage, 5_route.odb; then extracts the
# result and reports it per corner.
#
# The router can stop with DRT-1231 (a pin without an access point) on a cell that the ECO did
# not touch (slice, first ECO at the frozen outline: a scan enable pin, also with the new cells
# padded and with that cell's nets unwired). Each such cell then moves by the legalizer to a
# new site, its nets are routed again globally and in detail, and the router runs again.
proc eco_route_and_write {} {
  global_route -end_incremental
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$attempt >= 4 || [llength $pins] == 0} {
      error "eco: detailed_route failed: $message"
    }
    global_route -start_incremental
    foreach {line pin} $pins {
      # the database keeps the escapes of the printed name; try it with and without them
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
      }
      if {$inst eq "NULL"} {
        error "eco: detailed_route failed on $pin, which names no instance"
      }
      set location [$inst getLocation]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[lindex $location 0] + 1}] [lindex $location 1]
      set_placement_padding -instances [get_cells -quiet [$inst getName]] -left 1 -right 1
      puts "eco: $pin had no access point; [$inst getName] moves to another site"
    }
    detailed_placement
    foreach {line pin} $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
    global_route -end_incremental
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  read_corners $::env(RESULTS_DIR)/5_4_eco.spef
  report_corners after
  report_check_types -max_slew -max_capacitance -violators
}
