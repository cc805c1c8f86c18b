# The first round repairs against the extraction of the routed top, in which the nets that it
# changes have no parasitics until it is routed and extracted again: on top-13 it ended at setup
# +0.04 ps in its own view and -246.5 ps on its extraction. The second round repairs on that
# extraction, which eco_route_and_write has just read for each corner.
set block [ord::get_db_block]
set masters_before [cell_masters $block]
set pins_before [net_pins $block]

remove_fillers
global_route -start_incremental

# delay cells that an earlier repair took as repeaters become buffers
set repeater [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} {
    $inst swapMaster $repeater
    incr swapped
  }
}
puts "eco second round: $swapped delay cells outside hold repair swapped for BUFx2_ASAP7_75t_L"

gate_balance::fix_clock_slew $block

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_gate_cloning -verbose

unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells */HB*]

eco_legalize_and_unroute $block $masters_before $pins_before

eco_route_and_write
