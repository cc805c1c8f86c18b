set out $::env(OUT)
file mkdir $out

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
set db [ord::get_db]
set tech [$db getTech]

proc add_cells {block prefix cells} {
  set index 0
  foreach {master count} $cells {
    for {set i 0} {$i < $count} {incr i} {
      odb::dbInst_create $block [$::db findMaster $master] ${prefix}_$index
      incr index
    }
  }
}

# slice within the cap
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip rtu_slice]
add_cells $block cell {
  INVx1_ASAP7_75t_L 8 NAND2xp5_ASAP7_75t_L 4 DFFHQNx1_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_R 2 INVx1_ASAP7_75t_SL 2 NAND2xp5_ASAP7_75t_SL 2
}
odb::dbInst_create $block [$db findMaster fakeram_256x128] sram
odb::dbInst_create $block [$db findMaster FILLERxp5_ASAP7_75t_L] filler
odb::write_db $db $out/slice_within.odb

# slice over the cap
foreach name {cell_0 cell_1} {
  [$block findInst $name] swapMaster [$db findMaster INVx1_ASAP7_75t_SL]
}
odb::write_db $db $out/slice_over.odb
odb::dbChip_destroy $chip

# top with eight slices
set library [odb::dbLib_create $db rtu_slice $tech]
set slice [odb::dbMaster_create $library rtu_slice]
$slice setType BLOCK
$slice setWidth [expr {round(112.644 * [$tech getDbUnitsPerMicron])}]
$slice setHeight [expr {round(163.620 * [$tech getDbUnitsPerMicron])}]
$slice setFrozen
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip rufiji_rtu]
add_cells $block cell {INVx1_ASAP7_75t_L 6 BUFx2_ASAP7_75t_L 3 BUFx2_ASAP7_75t_SL 1}
for {set index 0} {$index < 8} {incr index} {
  odb::dbInst_create $block $slice u_slice$index
}
odb::write_db $db $out/top.odb
