proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

set slice_master [[ord::get_db] findMaster rtu_slice]
if {$slice_master eq "NULL"} {
  error "no rtu_slice master loaded"
}
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# placement grid, from the rows once they exist
if {[llength [$block getRows]] > 0} {
  set site [[lindex [$block getRows] 0] getSite]
} else {
  foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      break
    }
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Slice origins sit on both the site grid and the M5 tracks of the slice pins, every 0.432 um.
set m5_pitch [expr {[[$tech findLayer M5] getPitch] / double($dbu)}]
set step [expr {$site_width * $m5_pitch / [gcd [expr {round($site_width * $dbu)}] [expr {round($m5_pitch * $dbu)}]] * $dbu}]

# channels of at least 10 um between slices and a spine of at least 60 um, rounded up to that step and to rows
set column_pitch [expr {ceil(($slice_width + 10.0) / $step - 1e-6) * $step}]
set channel [expr {$column_pitch - $slice_width}]
set upper_offset [expr {ceil(($slice_height + 60.0) / $row_height - 1e-6) * $row_height}]

# six columns, two rows and the spine
set core_width [expr {ceil((5 * $column_pitch + $slice_width) / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil(($upper_offset + $slice_height) / $row_height - 1e-6) * $row_height}]
set margin_x [expr {2 * $step}]
set margin_y [expr {4 * $row_height}]

set die [$block getDieArea]
if {[$die dx] > 0} {
  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_bottom [expr {[$core yMin] / double($dbu)}]
  set core_right [expr {[$core xMax] / double($dbu)}]
  set core_top [expr {[$core yMax] / double($dbu)}]
} else {
  set core_left $margin_x
  set core_bottom $margin_y
  set core_right [expr {$margin_x + $core_width}]
  set core_top [expr {$margin_y + $core_height}]
}
set first_left [expr {ceil($core_left / $step - 1e-6) * $step}]
set spine_bottom [expr {$core_bottom + $slice_height}]
set upper_bottom [expr {$core_bottom + $upper_offset}]
set spine_top $upper_bottom

# lower row: slices 3 and 4, the top column, slices 5 to 7; upper row: slices 0 to 2
set top_column 2
set lower_columns {0 1 3 4 5}
set upper_columns {0 1 2}
set column_left [expr {$first_left + $top_column * $column_pitch}]
set column_right [expr {$column_left + $slice_width}]

# the notch starts at the east edge of slice 2, which stands over the top column
set notch_left $column_right
set notch_bottom $upper_bottom

if {$first_left + 5 * $column_pitch + $slice_width > $core_right + 1e-6 || $upper_bottom + $slice_height > $core_top + 1e-6} {
  error "core [expr {$core_right - $core_left}] x [expr {$core_top - $core_bottom}] um is too small for slices of $slice_width x $slice_height um"
}
