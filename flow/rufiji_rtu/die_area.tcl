source $::env(PROJECT_DIR)/flow/scripts/top_geometry.tcl

# the die follows the slice abstract, so a new slice outline needs no edit here
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]]
puts "slice $slice_width x $slice_height um, channel $channel um, core $::env(CORE_AREA), die $::env(DIE_AREA)"
