# Procedures shared by the ECO stages of the slice and the top (flow/*/eco.tcl and the steps of
# eco_run.tcl): read one extraction for each corner, report slack per corner, and put a repaired
# routed database back in order (only new and resized cells legalized, the nets they touched
# unwired and routed globally).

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

# Routes the touched nets in the incremental global route that the caller started and writes
# 5_4_eco_groute.odb, which eco_run.tcl routes in detail in a session of its own.
proc eco_write_groute {} {
  global_route -end_incremental
  write_db $::env(RESULTS_DIR)/5_4_eco_groute.odb
}
