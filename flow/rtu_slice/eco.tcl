# First round of the slice's ECO stage (flow/scripts/eco_run.tcl): the cells that change the
# clock and the scan outputs, placed on the routed database, legalized and routed; the second
# round (eco_repair.tcl) then repairs timing on their extraction. scan_en is left free
# (ECO_SCAN_EN_FREE) so that the shift paths are judged with the functional ones, as in the flow.
set eco_odb $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PROJECT_DIR)/flow/scripts/eco_load.tcl

read_corners $::env(RESULTS_DIR)/5_3_fillcell.spef
report_corners before

set masters_before [cell_masters $block]
set pins_before [net_pins $block]

remove_fillers
global_route -start_incremental

# The chains are stitched after the flow has buffered the ports, so each scan_out is driven
# straight from its last flop. A buffer at the pin separates it from the outside load.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach port [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> index]} {
    continue
  }
  set inner [$port getNet]
  set outer [odb::dbNet_create $block scan_out_port_$index]
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$index]
  set pin_box [$port getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  $port disconnect
  $port connect $outer
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $outer
}

# The three SRAM clock pins hang on one register leaf, and its farthest flops then exceed the
# clock slew limit at the typical corner. A buffer of their own takes them off that leaf.
set sram_clock_x 0
set sram_clock_y 0
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set leaf [[$pin getNet] getName]
    set sram_clock_x [expr {$sram_clock_x + [[$pin getBBox] xCenter]}]
    set sram_clock_y [expr {$sram_clock_y + [[$pin getBBox] yCenter]}]
    lappend srams [$inst getName]
  }
}
set loads {}
foreach pin [get_pins -of_objects [get_nets $leaf]] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} {
    lappend loads $pin
  }
}
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets $leaf] -load_pins $loads \
  -buffer_name sram_clock_buffer -net_name sram_clock
set sram_clock_net [[[$block findInst [lindex $srams 0]] findITerm clk] getNet]
foreach pin [$sram_clock_net getITerms] {
  if {[$pin isOutputSignal]} {
    set count [llength $srams]
    [$pin getInst] setLocation [expr {$sram_clock_x / $count}] [expr {$sram_clock_y / $count}]
    [$pin getInst] setPlacementStatus PLACED
    # When the SRAMs are a leaf's only loads, that leaf's own buffer is the one that drives them
    # and moves here; it is legalized with the new cells, not locked in place.
    dict unset masters_before [[$pin getInst] getName]
    puts "eco: [[$pin getInst] getName] drives [$sram_clock_net getName] from $leaf"
  }
}

# The timing repair waits for the second round (eco_repair.tcl), which reads these clock nets
# extracted. On a placement estimate, in run slice-9, the leaf above had 95.9 fF against 15.7 fF
# extracted and the new SRAM clock net no wire delay against 32.6 ps: the repair's view put the
# SRAM clock 35 ps early and the launching flops' clock 10 ps late, met hold at the SRAMs'
# address pins by 28 ps there, and the extraction read -10.4 ps at FF.
eco_legalize_and_unroute $block $masters_before $pins_before

eco_write_groute
