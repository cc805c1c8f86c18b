# The eight slice clock pins get a distribution of their own, built here before the tree builder
# runs, so that the builder sees only the top's registers. The slice pins stand in six columns
# at one pitch, symmetric about the junction, with the upper and the lower row facing the spine.
# Every pin is reached over the same six buffers, each driving half a column pitch of spine
# wire, and the last over the same stub: root at the junction, three trunk buffers out to the
# middle column of its side, one branch buffer a column, which turns back where the column lies
# nearer the junction, and one leaf buffer a pin. A column with one slice gets a dummy leaf
# where the other pin would be. The root's input stays open here and is joined to the built
# tree after it (slice_clock_tap.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
  error "slice clock: no net clk"
}

# slice clock pins
set pins {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL"} {
    error "slice clock: no instance u_slice$index"
  }
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne $clock_net} {
    error "slice clock: u_slice$index/clk is not on net clk"
  }
  set box [$iterm getBBox]
  lappend pins [list u_slice$index [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# columns and rows
set xs [lsort -real [lmap pin $pins {lindex $pin 1}]]
set columns [list [lindex $xs 0]]
foreach x $xs {
  if {$x - [lindex $columns end] > 1.0} {
    lappend columns $x
  }
}
if {[llength $columns] != 6} {
  error "slice clock: the slice pins stand in [llength $columns] columns, not 6"
}
set pitch [expr {([lindex $columns end] - [lindex $columns 0]) / 5.0}]
foreach x $columns step {0 1 2 3 4 5} {
  if {abs($x - [lindex $columns 0] - $step * $pitch) > 0.5} {
    error "slice clock: column at $x um is off the pitch of $pitch um"
  }
}
set ys [lsort -real -unique [lmap pin $pins {format %.3f [lindex $pin 2]}]]
if {[llength $ys] != 2} {
  error "slice clock: the slice pins stand in [llength $ys] rows, not 2"
}
lassign $ys lower_y upper_y
set junction_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2.0}]
set spine_y [expr {($lower_y + $upper_y) / 2.0}]
set half [expr {$pitch / 2.0}]

set stub 10.0
puts [format "slice clock: columns at %.3f um, pitch %.3f um, junction %.3f %.3f um" \
  [lindex $columns 0] $pitch $junction_x $spine_y]

proc slice_clock_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "slice clock: cannot create $name"
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  if {$output ne "NULL"} {
    [$inst findITerm Y] connect $output
  }
  return $inst
}

# A net takes the name of the buffer that drives it with "_out" (the root's input net "_in"):
# a net named like an instance has SPEF nodes (NET:N) that readers take for the instance's pins,
# which left the distribution's nets without parasitics in the extraction of run top-16.
proc slice_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Leaves stand 10 um inside the spine from their pins. Buffers that share a position are set a
# few rows apart for the legalizer.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# root
set trunk_master BUFx12f_ASAP7_75t_L
set root_net [slice_clock_net slice_clock_root_in]
set split_net [slice_clock_net slice_clock_root_out]
slice_clock_buffer slice_clock_root BUFx24_ASAP7_75t_L $junction_x $spine_y $root_net $split_net

# trunks and branches, west side (-1) and east side (+1)
set leaf_count 0
foreach side {west east} sign {-1 1} {
  set input $split_net
  foreach step {1 2 3} {
    set net [slice_clock_net slice_clock_${side}_${step}_out]
    set master [expr {$step == 3 ? "BUFx16f_ASAP7_75t_L" : $trunk_master}]
    slice_clock_buffer slice_clock_${side}_$step $master [expr {$junction_x + $sign * $step * $half}] \
      [expr {$spine_y + ($step == 2 ? 2 : 0) * $row_height}] $input $net
    set input $net
  }

  # branch position in half pitches, the column it feeds, its row offset
  foreach branch {inner middle outer} position {2 4 4} column_step {1 3 5} offset {-2 2 -2} {
    set branch_net [slice_clock_net slice_clock_${side}_${branch}_out]
    slice_clock_buffer slice_clock_${side}_$branch $trunk_master [expr {$junction_x + $sign * $position * $half}] \
      [expr {$spine_y + $offset * $row_height}] $input $branch_net
    set column_x [expr {$junction_x + $sign * $column_step * $half}]
    foreach row {upper lower} row_y [list $upper_y $lower_y] toward {-1 1} {
      set slice ""
      foreach pin $pins {
        lassign $pin name x y
        if {abs($x - $column_x) < 1.0 && abs($y - $row_y) < 1.0} {
          set slice $name
        }
      }
      set leaf_y [expr {$row_y + $toward * $stub}]
      if {$slice eq ""} {
        slice_clock_buffer slice_clock_${side}_${branch}_${row}_dummy $trunk_master $column_x $leaf_y $branch_net NULL
        continue
      }
      set leaf_net [slice_clock_net slice_clock_$slice]
      slice_clock_buffer slice_clock_${side}_${branch}_$row $trunk_master $column_x $leaf_y $branch_net $leaf_net
      set iterm [[$block findInst $slice] findITerm clk]
      $iterm disconnect
      $iterm connect $leaf_net
      incr leaf_count
    }
  }
}
if {$leaf_count != 8} {
  error "slice clock: $leaf_count slice pins reached, not 8"
}

# The repairs after the tree leave the distribution as built. Until the root is joined to the
# tree its nets carry no clock, and the electrical repair would take them for signal wires.
foreach inst [$block getInsts] {
  if {[string match slice_clock_* [$inst getName]] && [$inst getName] ne "slice_clock_root"} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match slice_clock_* [$net getName]] && [$net getName] ne "slice_clock_root_in"} {
    $net setDoNotTouch 1
  }
}

# The new buffers overlap placed cells until the legalizer has run, which the clock tree step
# does after building the tree.
detailed_placement
check_placement
