# After the ECO's router stopped on pins without access point (DRT-1231, listed in
# 5_4_eco_access.txt), on cells that the ECO may not have touched (slice-8: a scan enable pin,
# also with the new cells padded and with that cell's nets unwired): each such cell moves by
# the legalizer to another site, padded by a site on each side, its nets lose their wires and
# are routed again globally, and 5_4_eco_groute.odb is written again for the next route.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# a stop after the route's checkpoint is repaired on the checkpoint, from which the route goes on
set routed $::env(RESULTS_DIR)/5_4_eco_droute.odb
if {![file exists $routed]} {
  set routed $::env(RESULTS_DIR)/5_4_eco_groute.odb
}
read_db $routed
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

set in [open $::env(RESULTS_DIR)/5_4_eco_access.txt]
set pins [split [string trim [read $in]] \n]
close $in

# the database keeps the escapes of the printed name; try it with and without them
proc access_inst {block pin} {
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: $pin had no access point and names no instance"
  }
  return $inst
}

global_route -start_incremental
set insts {}
foreach pin $pins {
  set inst [access_inst $block $pin]
  if {[lsearch -exact $insts $inst] >= 0} {
    continue
  }
  lappend insts $inst
  set location [$inst getLocation]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[lindex $location 0] + 1}] [lindex $location 1]
  set_placement_padding -instances [get_cells -quiet [$inst getName]] -left 1 -right 1
  puts "eco: $pin had no access point; [$inst getName] moves to another site"
}
# only the moved cells are legalized; the others keep their sites
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
remove_fillers
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
write_db $routed
