# Timing and electrical ECO on the routed top, against the extraction of eco_extract.tcl, with
# each slice's view of the corner. The repair after global routing leaves what only the routed
# wires show: slew on long nets and hold on scan links, whose skew the final tree sets.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(PROJECT_DIR)/flow/scripts/eco_common.tcl

read_corners $::env(RESULTS_DIR)/5_3_fillcell.spef
report_corners before
report_check_types -max_slew -max_capacitance -violators

set masters_before [cell_masters $block]
set pins_before [net_pins $block]

remove_fillers
global_route -start_incremental

# A port that meets logic directly gets a buffer (hold repair's delay cells count as buffers):
# the scan gates of the slice chains stand in the RTL and drive scan_out and load scan_en
# themselves, and the chains are stitched after the flow has buffered the ports. Each new
# buffer stands at its port's pin and is legalized below.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_buffers 0
foreach port [$block getBTerms] {
  set inner [$port getNet]
  if {$inner eq "NULL" || [$inner getSigType] in {POWER GROUND}} {
    continue
  }
  # a port that a tie cell holds does not switch
  set direct 0
  foreach pin [$inner getITerms] {
    set master [[$pin getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      set direct 0
      break
    }
    if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]] && ![$master isBlock]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  # The inner net loses the port's name: kept, it was written out as a second scan_en beside the
  # port, which a netlist reader takes for the port (a loop through the buffer on top-13).
  set name [string map {[ _ ] ""} [$port getName]]
  $inner rename ${name}_logic
  set outer [odb::dbNet_create $block ${name}_port]
  set buffer [odb::dbInst_create $block $port_buffer ${name}_port_buffer]
  set pin_box [$port getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  $port disconnect
  $port connect $outer
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
  }
  $outer setSigType [$inner getSigType]
  incr port_buffers
  puts "eco: buffer at port [$port getName]"
}
puts "eco: $port_buffers port buffers"

# the clock gates' registers toward the mean arrival of the top's registers
source $::env(PROJECT_DIR)/flow/rufiji_rtu/gate_clock_balance.tcl
gate_balance::run $block
gate_balance::fix_clock_slew $block

# scan_en is constant in mode func, so it is freed for the electrical repair alone (as after the tree)
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 25 -skip_gate_cloning -verbose

# The delay cells serve hold alone, as after the tree: freed before the electrical repair, they
# became its repeaters (top-13, first round: wire30775, an HB1xp67, drove 27 fF with 514 ps).
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells */HB*]

eco_legalize_and_unroute $block $masters_before $pins_before

eco_route_and_write
