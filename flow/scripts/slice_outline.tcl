# openroad -exit flow/scripts/slice_outline.tcl, with SYNTH_ODB set to a synthesized slice
read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}

# cells and SRAMs at 53% of the core, in the plan's 100 by 146 um proportion, port edge short
set utilization 0.53
set aspect 1.46
set site 0.054
set row 0.27
set margin 1.08
set core_area [expr {$area / $utilization}]
set sites [expr {int(ceil(sqrt($core_area / $aspect) / $site))}]
set rows [expr {int(ceil($core_area / ($sites * $site) / $row))}]
set core_width [expr {$sites * $site}]
set core_height [expr {$rows * $row}]

puts [format "cells and SRAMs %.0f um2, core %d sites by %d rows, %.1f%%" $area $sites $rows \
  [expr {100 * $area / ($core_width * $core_height)}]]
puts [format "DIE_AREA = 0 0 %.3f %.3f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
puts [format "CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
