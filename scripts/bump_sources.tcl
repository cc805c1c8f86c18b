# usage: ODB=<floorplanned or final top database> openroad -exit -no_init scripts/bump_sources.tcl
# Prints the [power] sources of signoff/rufiji_rtu.toml: the supply bumps of the chip's array
# over this block, as feed points on the M9 straps that each bump's pad covers.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# bump array: pitch in x and y, VDD and VSS alternating as on a checkerboard
set pitch 45.0
set pad 16.0
set first [expr {$pitch / 2}]

# the M9 straps of each rail
foreach rail {VDD VSS} {
  set straps($rail) {}
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    error "bump_sources: no net $rail"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($rail) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {[llength $straps($rail)] == 0} {
    error "bump_sources: $rail has no M9 straps"
  }
}

# each bump feeds the straps of its rail under its pad, at three points along each
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
foreach rail {VDD VSS} {
  set points($rail) {}
  set bumps($rail) 0
}
for {set row 0} {$first + $row * $pitch < $height} {incr row} {
  for {set column 0} {$first + $column * $pitch < $width} {incr column} {
    set x [expr {$first + $column * $pitch}]
    set y [expr {$first + $row * $pitch}]
    set rail [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set fed 0
    foreach strap $straps($rail) {
      lassign $strap left bottom right top
      set centre [expr {($left + $right) / 2}]
      if {abs($centre - $x) > $pad / 2} continue
      foreach along [list [expr {$y - $pad / 2}] $y [expr {$y + $pad / 2}]] {
        if {$along >= $bottom && $along <= $top} {
          lappend points($rail) [format {["M9", %.3f, %.3f]} $centre $along]
          set fed 1
        }
      }
    }
    incr bumps($rail) $fed
  }
}

foreach rail {VDD VSS} {
  puts "# $rail: $bumps($rail) bumps, [llength $points($rail)] feed points"
  puts "sources.$rail = \["
  for {set i 0} {$i < [llength $points($rail)]} {incr i 4} {
    puts "  [join [lrange $points($rail) $i [expr {$i + 3}]] {, }],"
  }
  puts "\]"
}
