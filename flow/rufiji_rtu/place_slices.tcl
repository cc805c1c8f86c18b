source $::env(PROJECT_DIR)/flow/scripts/top_geometry.tcl

# Slices 0 to 2 fill the upper row from the west, R0, with their port edge down on the spine.
# Slices 3 to 7 fill the lower row around the top column, MX, with their port edge up.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtu_slice" && [regexp {^u_slice(\d+)$} [$inst getName] -> index]} {
    lappend slices [list $index [$inst getName]]
  }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 8} {
  error "expected eight rtu_slice instances, found [llength $slices]"
}

set columns [concat $upper_columns $lower_columns]
foreach slice $slices {
  lassign $slice index name
  set column [lindex $columns $index]
  set x [expr {$first_left + $column * $column_pitch}]
  if {$index < [llength $upper_columns]} {
    set y $upper_bottom
    set orientation R0
  } else {
    set y $core_bottom
    set orientation MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set placed [[$block findInst $name] getBBox]
  if {[$placed xMin] != round($x * $dbu) || [$placed yMin] != round($y * $dbu)} {
    error "$name moved off its grid position to [$placed xMin] [$placed yMin]"
  }
  puts [format "%s column %d at %.3f %.3f %s" $name $column $x $y $orientation]
}
