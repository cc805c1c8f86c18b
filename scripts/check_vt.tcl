set limit 25.0

proc fail {message} {
  puts "FAIL slvt: $message"
  exit 1
}

proc load_block {variable} {
  set database [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {$database eq "" || ![file readable $database]} {
    fail "database '$database' cannot be read (set $variable)"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $database} message]} {
    fail "read_db $database failed: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$database holds no block"
  }
  return [$chip getBlock]
}

# standard cells by threshold voltage, without fill, taps and decaps; blocks by master
proc count_cells {block} {
  set vts [dict create]
  set blocks [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr blocks $name
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} {
      set vt other
    }
    dict incr vts $vt
  }
  return [dict create vts $vts blocks $blocks]
}

proc judge {level vts note} {
  set total [tcl::mathop::+ 0 {*}[dict values $vts]]
  if {$total == 0} {
    puts "FAIL slvt: $level: no standard cells"
    return 0
  }
  set slvt [expr {[dict exists $vts SL] ? [dict get $vts SL] : 0}]
  set share [expr {100.0 * $slvt / $total}]
  set counts {}
  foreach vt [lsort [dict keys $vts]] {
    lappend counts "$vt [dict get $vts $vt]"
  }
  set figure [format "%s: %d of %d standard cells are SLVT (%.1f%%), limit %.0f%%; by Vt: %s" \
    $level $slvt $total $share $::limit [join $counts {, }]]
  if {$note ne ""} {
    append figure "; $note"
  }
  if {$share > $::limit} {
    puts "FAIL slvt: $figure"
    return 0
  }
  puts "PASS slvt: $figure"
  return 1
}

proc block_note {blocks} {
  set names {}
  dict for {name count} $blocks {
    lappend names "$name $count"
  }
  return [expr {[llength $names] ? "blocks not counted: [join $names {, }]" : ""}]
}

set block [load_block ODB]
set name [$block getName]
set own [count_cells $block]

if {![info exists ::env(SLICE_ODB)] || $::env(SLICE_ODB) eq ""} {
  exit [expr {![judge $name [dict get $own vts] [block_note [dict get $own blocks]]]}]
}

# unit, one copy of the slice for each instance
set slice_block [load_block SLICE_ODB]
set slice_name [$slice_block getName]
set slice [count_cells $slice_block]
set blocks [dict get $own blocks]
if {![dict exists $blocks $slice_name]} {
  fail "$name holds no instance of $slice_name"
}
set copies [dict get $blocks $slice_name]
dict unset blocks $slice_name

set unit [dict get $own vts]
dict for {vt count} [dict get $slice vts] {
  dict incr unit $vt [expr {$copies * $count}]
}
dict for {master count} [dict get $slice blocks] {
  dict incr blocks $master [expr {$copies * $count}]
}

set passed 1
set passed [expr {[judge $slice_name [dict get $slice vts] [block_note [dict get $slice blocks]]] && $passed}]
set passed [expr {[judge "$name alone" [dict get $own vts] [block_note [dict get $own blocks]]] && $passed}]
set passed [expr {[judge "unit, $name with $copies $slice_name" $unit [block_note $blocks]] && $passed}]
exit [expr {!$passed}]
