source $::env(PROJECT_DIR)/flow/scripts/top_geometry.tcl

# The notch is the L1 and texture block. It gets no rows, a placement blockage and an
# obstruction on every routing layer, out to the die edge.
set notch [list [expr {round($notch_left * $dbu)}] [expr {round($notch_bottom * $dbu)}] [$die xMax] [$die yMax]]

# Rows stop at the notch. The row below it stops there too: its top rail would lie on the notch's
# edge, where the notch's M1 obstruction cuts it, and its cells' supply pins would be left open.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] >= [lindex $notch 1] && [$box xMax] > [lindex $notch 0]} {
    set name [$row getName]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {([lindex $notch 0] - $origin_x) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $row_site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
    }
  }
}

# blockages on the notch
odb::dbBlockage_create $block {*}$notch
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# scan flops
source $::env(PROJECT_DIR)/flow/scripts/scan_swap.tcl
