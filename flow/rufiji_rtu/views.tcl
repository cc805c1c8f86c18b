set corner $::env(VIEW_CORNER)
set views $::env(TOP_VIEWS)
file mkdir $views

# one corner in each session, each with the slice's view of that corner
set lib_lists {slow SLOW_LIB_FILES fast FAST_LIB_FILES}
define_corners $corner
foreach lib $::env([dict get $lib_lists $corner]) {
  read_liberty $lib
}
# the corner's lists take the slice view only where it exists
if {[get_lib_cells -quiet rtu_slice_$corner/rtu_slice] eq ""} {
  error "no slice view rtu_slice_$corner among [dict get $lib_lists $corner]"
}
source $::env(PROJECT_DIR)/flow/scripts/view_timing.tcl
write_level_view rufiji_rtu $::env(TOP_SDC) $views $corner

if {$corner eq "slow"} {
  # The notch is the chip's L1 and texture block. The database holds it as a placement blockage
  # with an obstruction on every routing layer (flow/rufiji_rtu/floorplan.tcl), so the writer
  # covers the whole bounding rectangle on every layer. Each such obstruction becomes the L: the
  # band below the notch and the column west of it. SIZE stays the bounding rectangle, which is
  # all that a LEF macro can state.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set notch ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      lappend notch $box
    }
  }
  if {[llength $notch] != 1} {
    error "views: [llength $notch] placement blockages reach the die's north-east corner, not one notch"
  }
  set notch [lindex $notch 0]
  set um {{value dbu} {string trimright [string trimright [format %.4f [expr {$value / double($dbu)}]] 0] .}}
  set width [apply $um [$die xMax] $dbu]
  set height [apply $um [$die yMax] $dbu]
  set notch_x [apply $um [$notch xMin] $dbu]
  set notch_y [apply $um [$notch yMin] $dbu]
  set in [open $views/rufiji_rtu.lef]
  set lines [split [read $in] \n]
  close $in
  set out {}
  set in_obs 0
  set replaced 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [string trim $line] eq "END"} {
      set in_obs 0
    }
    if {$in_obs && [regexp {^(\s*)RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;$} $line -> indent x y]
        && abs($x - $width) < 1e-3 && abs($y - $height) < 1e-3} {
      lappend out "${indent}RECT  0 0 $width $notch_y ;" "${indent}RECT  0 $notch_y $notch_x $height ;"
      incr replaced
    } else {
      lappend out $line
    }
  }
  if {$replaced == 0} {
    error "views: no obstruction over the whole die in $views/rufiji_rtu.lef"
  }
  set lef [open $views/rufiji_rtu.lef w]
  puts -nonewline $lef [join $out \n]
  close $lef
  puts "views: $replaced obstructions cut to the L (notch from $notch_x $notch_y um)"
}
