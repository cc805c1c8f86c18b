set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# queue SRAMs in bank order, west to east
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 3} {
  error "expected three fakeram_256x128 instances, found [llength $srams]"
}

# The SRAMs stand upright against the north edge with their read-data end (low y) toward the
# tester. Every pin is on one long side, so the first faces its own channel at the west edge,
# and the second is mirrored to share one wider channel with the third.
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set own_channel 8.0
set shared_channel 16.0

# 2.16 um is a whole number of rows and of M4 tracks, so the pins sit on tracks, and x keeps to the site grid
set sram_bottom [expr {floor(($core_top - $sram_height) / 2.16) * 2.16}]
set site 0.054
set sram_pitch [expr {ceil($sram_width / $site) * $site}]
set first_left [expr {$core_left + round($own_channel / $site) * $site}]
set second_left [expr {$first_left + $sram_pitch}]
set third_left [expr {$second_left + $sram_pitch + round($shared_channel / $site) * $site}]

place_macro -macro_name [lindex $srams 0] -location [list $first_left $sram_bottom] -orientation R0 -exact
place_macro -macro_name [lindex $srams 1] -location [list $second_left $sram_bottom] -orientation MY -exact
place_macro -macro_name [lindex $srams 2] -location [list $third_left $sram_bottom] -orientation R0 -exact
