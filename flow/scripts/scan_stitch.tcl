set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/scripts/scan_chain.tcl

proc scan_order {flops} {
  # up the west half of a strip and down the east half, so a chain starts and ends at the south edge
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

# scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set chains [llength [get_ports {scan_in[*]}]]
if {$chains == 0 || [llength $flops] < $chains} {
  error "scan: [llength $flops] flops for $chains chains"
}

# four vertical strips of equal length, west to east
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
for {set j 0} {$j < $chains} {incr j} {
  set strip [lrange $flops [expr {$j * $per_chain}] [expr {($j + 1) * $per_chain - 1}]]
  set order [scan_order $strip]

  # a synchronizer's first stage may go metastable, so it never drives scan_out
  if {[string match *stage1_q* [[lindex $order end 0] getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }

  set insts {}
  foreach flop $order {
    lappend insts [lindex $flop 0]
  }
  link_chain $block $j $insts
  puts "scan: chain $j has [llength $order] flops"
}
