# deliberate test bug: every LVT cell of the slice's database (ODB, the placed one by default)
# becomes its SLVT twin, in place, so this is run only in a copy of the project
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/rtu_slice/results/asap7/rtu_slice/base/3_place.odb"}]
read_db $database
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt_heavy: $swapped cells swapped"
write_db $database
