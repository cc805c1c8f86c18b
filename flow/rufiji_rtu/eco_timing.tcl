# Timing and electrical repair of a round of the top's ECO stage, after the round's own edits
# (flow/rufiji_rtu/eco_repair.tcl, and eco.tcl outside the flow). The caller has read the
# round's extraction for each corner, started an incremental global route, and sourced
# eco_slew_split.tcl.
#
# Every net gets a placement estimate, which the extraction, read again, replaces on each net
# that it has. A net that the repair makes or changes is then estimated from its placement,
# where with the extraction alone it had no wire until the ECO's own extraction: on top-13 the
# repair ended at -7.9 ps setup in its own view against -147.9 ps extracted, and its repeaters
# drove the 105 slew misses of the sign-off. (insert_buffer stops on this mixed state with
# EST-0104, so the round's own edits come before it.) after_read runs once the extraction is
# read again: it takes the wires to the pins that the round's edits moved onto extracted nets.
proc eco_repair_timing {spef after_read} {
  estimate_parasitics -placement
  read_corners $spef
  uplevel #0 $after_read
  report_corners edited

  # scan_en is constant in mode func, so it is freed for the electrical repair alone (as after
  # the tree)
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  set_case_analysis 0 [get_ports scan_en]
  # Buffer removal stays off, as it would take out the hold repair's delay cells. On top-15's
  # third round it stopped the incremental global route in the first pass (GRT-0703, no segment
  # at the pin position); the second round had removed no buffer.
  repair_timing -setup -setup_margin 0 -repair_tns 25 -skip_gate_cloning -skip_buffer_removal -verbose

  # The delay cells serve hold alone, as after the tree: freed before the electrical repair, they
  # became its repeaters (top-13, first round: wire30775, an HB1xp67, drove 27 fF with 514 ps).
  unset_dont_use [get_lib_cells */HB*]
  # A Liberty view gives each slice output one arc. The slow view takes it from the latest path
  # and serves setup; its early side is up to 27.7 ps (qw_credit) and 22.1 ps (res_valid) later
  # than the slice's netlist at SS, about 6% of those arcs (runs/views-check.rst). Hold is
  # repaired with the slice arcs 6% earlier, which covers that at SS. The fast view takes the
  # earliest path, so at FF this margin is about 14 ps more than the view needs.
  set_timing_derate -early -cell_delay 0.89 [get_cells u_slice*]
  repair_timing -hold -hold_margin 10 -verbose
  set_timing_derate -early -cell_delay 0.95 [get_cells u_slice*]
  set_dont_use [get_lib_cells */HB*]

  # last, so that no repair of this round resizes or removes the repeaters; the next round's
  # extraction judges them, and the sign-off after the last round
  slew_split::run [ord::get_db_block]

  report_corners repaired
  report_check_types -max_slew -max_capacitance -violators
}
