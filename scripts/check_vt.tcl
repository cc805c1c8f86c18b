set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
set limit 25.0

if {$database eq "" || ![file readable $database]} {
  puts "FAIL slvt: database '$database' cannot be read (set ODB)"
  exit 1
}
if {[catch {read_db $database} message]} {
  puts "FAIL slvt: read_db $database failed: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL slvt: $database holds no block"
  exit 1
}

# standard cells by threshold voltage, without fill, taps and decaps
set total 0
array set by_vt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} {
    set vt other
  }
  incr by_vt($vt)
  incr total
}

set counts {}
foreach vt [lsort [array names by_vt]] {
  lappend counts "$vt $by_vt($vt)"
}
if {$total == 0} {
  puts "FAIL slvt: no standard cells in $database"
  exit 1
}
set slvt [expr {[info exists by_vt(SL)] ? $by_vt(SL) : 0}]
set share [expr {100.0 * $slvt / $total}]
set figure [format "%d of %d standard cells are SLVT (%.1f%%), limit %.0f%%; by Vt: %s" \
  $slvt $total $share $limit [join $counts {, }]]
if {$share > $limit} {
  puts "FAIL slvt: $figure"
  exit 1
}
puts "PASS slvt: $figure"
exit 0
