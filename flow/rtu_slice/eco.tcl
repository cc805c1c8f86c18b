source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# As in the flow, scan_en is left free so that the shift paths are repaired with the functional ones.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
unset_case_analysis [get_ports scan_en]
source $::env(LAYER_PARASITICS_FILE)

source $::env(PROJECT_DIR)/flow/scripts/eco_common.tcl

read_corners $::env(RESULTS_DIR)/5_3_fillcell.spef
report_corners before

# repair on the routed database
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

# Every net gets a placement estimate, which the extraction, read again, replaces on each net
# that it has; a net that the repair makes or changes is then estimated from its placement. With
# the extraction alone the new SRAM clock net above had no wire in the repair's view: in run
# slice-9 the ECO's hold repair met its margin there, and its own extraction then read -8.4 ps
# of hold at FF at the SRAM write data of ram[2]. (insert_buffer stops on this mixed state with
# EST-0104, so the cells above are placed before it.)
estimate_parasitics -placement
read_corners $::env(RESULTS_DIR)/5_3_fillcell.spef
report_corners mixed

repair_design -slew_margin 10 -verbose
repair_timing -setup -setup_margin 0 -verbose
# The SRAMs' inputs are repaired for hold with 10 ps more than the other endpoints, as a hold
# uncertainty of 20 ps at their clock pins in this session only: with the mixed parasitics the
# repair of run slice-9 met its margin in its own view, and the ECO's extraction then read
# -8.8 ps at FF at the SRAMs' address pins, whose clock comes through the new SRAM clock buffer.
# A margin of 20 ps on every endpoint instead changed 4,736 cells, and the router stopped on a
# pin without access point and started again from 940 violations; that run was stopped.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]
if {[llength $sram_clock_pins] != 3} {
  error "eco: [llength $sram_clock_pins] SRAM clock pins, not 3"
}
set_clock_uncertainty -hold 20 $sram_clock_pins
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_clock_uncertainty -hold $sram_clock_pins

eco_legalize_and_unroute $block $masters_before $pins_before

eco_route_and_write
