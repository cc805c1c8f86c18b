set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/scripts/scan_chain.tcl

proc is_scan_flop {inst} {
  return [expr {![[$inst getMaster] isBlock] && [$inst findITerm SI] ne "NULL"}]
}

# Follows a clock from its port through buffers, inverters and clock gates, and returns the
# scan flops whose CLK it reaches. Slices are left out, since their flops are stitched inside.
proc clocked_flops {block port_name} {
  set flops {}
  set pending [list [[$block findBTerm $port_name] getNet]]
  array set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [info exists seen([$net getId])]} {
      continue
    }
    set seen([$net getId]) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend flops $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $flops
}

# position along a Hilbert curve through a grid of side 2^order, from (0, 0) to (0, side - 1)
proc hilbert_index {x y order} {
  set side [expr {1 << $order}]
  lassign [list $y $x] x y
  set index 0
  for {set s [expr {$side >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc along_curve {flops left bottom span curve_order} {
  set cells [expr {1 << $curve_order}]
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set column [expr {($x - $left) * $cells / $span}]
    set row [expr {($y - $bottom) * $cells / $span}]
    lappend keyed [list [hilbert_index $column $row $curve_order] $inst]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Orders flops by the net on their clock pin first: the flops behind one clock gate, or on the
# ungated clock, stay together, each group along the curve, and the groups follow each other in
# the curve order of their centres. A link then joins two flops of one branch of the tree, so
# its hold check sees little skew, where a link between a gated and an ungated branch would see
# the clock gate's delay and the branch's own insertion (about 100 ps at SS in run top-12).
proc along_curve_by_clock {flops left bottom span curve_order} {
  set cells [expr {1 << $curve_order}]
  array set members {}
  foreach inst $flops {
    lappend members([[[$inst findITerm CLK] getNet] getName]) $inst
  }
  set keyed {}
  foreach {net group} [array get members] {
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    set column [expr {($sum_x / $count - $left) * $cells / $span}]
    set row [expr {($sum_y / $count - $bottom) * $cells / $span}]
    lappend keyed [list [hilbert_index $column $row $curve_order] $net]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted {*}[along_curve $members([lindex $pair 1]) $left $bottom $span $curve_order]
  }
  puts "scan: [array size members] clock nets among the [llength $flops] flops"
  return $sorted
}

proc stitch {block chain order} {
  # a synchronizer's first stage can go metastable, so the nearest other flop takes the end
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match *stage1_q* [[lindex $order $last] getName]]} {
      break
    }
  }
  if {$last < 0} {
    error "scan: chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  link_chain $block $chain $order
  return $order
}

proc link_length {order dbu} {
  set length 0
  lassign [centre [lindex $order 0]] x y
  foreach inst [lrange $order 1 end] {
    lassign [centre $inst] next_x next_y
    incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    lassign [list $next_x $next_y] x y
  }
  return [expr {$length / double($dbu) / 1000.0}]
}

# the top's own scan flops by clock
set register_flops [clocked_flops $block reg_clk]
set core_flops [clocked_flops $block clk]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  }
}
set clocked [llength [lsort -unique [concat $register_flops $core_flops]]]
if {[llength $scan_flops] != $clocked || $clocked != [llength $register_flops] + [llength $core_flops]} {
  error "scan: [llength $scan_flops] scan flops, but [llength $core_flops] on clk and [llength $register_flops] on reg_clk"
}

# bounding box of the flops, for the curve
set xs {}
set ys {}
foreach inst $scan_flops {
  lassign [centre $inst] x y
  lappend xs $x
  lappend ys $y
}
set left [tcl::mathfunc::min {*}$xs]
set bottom [tcl::mathfunc::min {*}$ys]
set span [expr {max([tcl::mathfunc::max {*}$xs] - $left, [tcl::mathfunc::max {*}$ys] - $bottom) + 1}]

# a grid of 1024 by 1024, finer than the flops' spacing
set curve_order 10

# Chains 0 to 31 run through the slices. The clk flops are cut into chains 32 to 34 at equal
# lengths along one Hilbert curve, group by group of one clock net, so each chain covers a few
# compact areas with short links, and chain 35 holds the reg_clk flops alone.
set dbu [$block getDbUnitsPerMicron]
set first_chain 32
set core_chains 3
set core_order [along_curve_by_clock $core_flops $left $bottom $span $curve_order]
set per_chain [expr {int(ceil([llength $core_order] / double($core_chains)))}]
for {set j 0} {$j < $core_chains} {incr j} {
  set chain [expr {$first_chain + $j}]
  set part [lrange $core_order [expr {$j * $per_chain}] [expr {($j + 1) * $per_chain - 1}]]
  set part [stitch $block $chain $part]
  puts [format "scan: chain %d has %d clk flops, %.2f mm between flops" $chain [llength $part] [link_length $part $dbu]]
}
set chain [expr {$first_chain + $core_chains}]
set part [stitch $block $chain [along_curve $register_flops $left $bottom $span $curve_order]]
puts [format "scan: chain %d has %d reg_clk flops, %.2f mm between flops" $chain [llength $part] [link_length $part $dbu]]

# The slice chains 0 to 31 pass through the top's ports behind an AND with scan_en that the
# RTL holds (rufiji_rtu.v), so they need nothing here.
