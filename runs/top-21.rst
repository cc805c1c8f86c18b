Run slice-16 and top-21: the release build again from an empty build folder
===========================================================================

The build folder of runs slice-15 and top-20 did not survive another change of machine, so the release build began again: ``make -j2 slice-views top-synth`` in a clean checkout at 371f7ce into an empty build folder, on 26 December 2026 at 20:36, then ``make -j2 top-finish`` beside the slice's sign-off.
The machine has 15 cores and 47 GB.
Commit 371f7ce changes only a comment of rtl/rtu_tester_seq.v (two lines for two, so every source line keeps its number), so the slice's inputs are otherwise those of slice-15 and the top's those of top-20.

Slice-16
--------

.. list-table:: release build, slice, 14 threads
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 3 min (20:36 to 20:39, beside the top's synthesis)
   * - floorplan, placement
     - 5 min (to 20:44)
   * - clock tree
     - 2 min
   * - global routing with its repair
     - 7 min (to 20:53)
   * - detailed routing, fill (12,486, 1,669, 1,180, 43 and 0 violations)
     - 21 min (to 21:14)
   * - extraction ahead of the ECO
     - under 1 min
   * - ECO, two rounds
     - 30 min (21:14 to 21:44; routes of 12 and 12.5 min)
   * - finish
     - 2 min
   * - views, SS, FF and TT
     - 8 min (to 21:54)

The slice took 1 h 18 min, against 2 h 1 min for slice-15 with the same inputs and threads on the machine before.
The detailed route went through slice-15's counts of violations, and the ECO's reports repeat slice-15's figure for figure::

   eco before slow: setup WNS 1.1 ps TNS 0.0 ps, hold WNS 17.8 ps TNS 0.0 ps
   eco before fast: setup WNS 132.0 ps TNS 0.0 ps, hold WNS -1.8 ps TNS -5.2 ps
   eco: 6 new or resized cells, 12 nets rerouted                                   (round 1)
   eco: 372 new or resized cells, 743 nets rerouted                                (round 2)
   eco after slow: setup WNS -1.8 ps TNS -1.8 ps, hold WNS 18.4 ps TNS 0.0 ps
   eco after fast: setup WNS 144.6 ps TNS 0.0 ps, hold WNS 9.3 ps TNS 0.0 ps

``signoff run signoff/rtu_slice.toml -j 3`` in the clean checkout (21:54 to 22:23, beside the top's placement and clock tree)::

   PASS  slack        36 of 36 items passed, 542 s
   PASS  electrical   13 of 13 items passed, 541 s
   PASS  ir           2 of 2 items passed, 752 s
   PASS  drc          3 of 3 items passed, 1292 s
   PASS  faults       5 of 5 items passed, 447 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_slice_results_per_kcycle=83.3 synth_cells=35693 die_area_um2=18431 core_area_um2=17839
            cell_area_um2=5827.4 wire_length_um=2.4845e+05 power_mw=30.073 period_ns=1.176
            setup_slack_ns=0.025514 hold_slack_ns=0.00928 timed_endpoints=23966 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rtu_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Every figure equals slice-15's (runs/slice-15.rst), and the record check compares them with runs/signoff.csv.
The lock check reads N/A, since the clean checkout does not stand where the specification's lock folder is beside it.

Top-21
------

.. list-table:: release build, top
   :header-rows: 1

   * - Stage
     - Threads
     - Time
   * - synthesis
     - 12
     - 3 min (20:36 to 20:39)
   * - floorplan
     - 12
     - 1 min (21:54 to 21:55, after the slice's views)
   * - placement
     - 12
     - 17 min (to 22:12, beside the slice's sign-off)
   * - clock tree
     - 12
     - 11 min (to 22:24, beside the slice's sign-off)
   * - global routing with its repair
     - 12
     - 29 min (to 22:53)

The stages through global routing repeat top-20's figures: 1,422 slew violations and one capacitance violation found by the repair after global routing, 1,175 buffers added on 863 nets, and one net split for slew::

   eco: slew split net19684: 8 loads 121.9 um from place19685, repeaters slew_split_1
   eco: 1 nets split for slew

Detailed routing
~~~~~~~~~~~~~~~~

The detailed route ran on 14 threads from 22:53 to 01:01, with fill to 01:06 (2 h 8 min; the router's own count 2 h 7 min 58 s, 21.9 h of processor time, 31.2 GB at the peak), beside the slice's probes below until 23:25 and a CI run from 23:39 to 23:55.
It went 32,580, 5,382, 4,091, 139, 17, 2, 2 and 0 violations (top-20's first three: 32,580, 5,382 and about 4,100) and ended at 1,216,458 um of wire (top-19: 1,214,423 um).
Its first two iterations took 35.8 and 39.5 min.

The extraction ahead of the ECO (5_3_fillcell.spef) took 1 min.
The ECO's first report on it::

   eco before slow: setup WNS -60.1 ps TNS -206.3 ps, hold WNS -53.5 ps TNS -6353.4 ps
   eco before fast: setup WNS 259.2 ps TNS 0.0 ps, hold WNS -62.5 ps TNS -49045.6 ps

These are the flow's figures with its own derates and uncertainty, not the sign-off's (top-19: setup -53.7 ps, TNS -5,019.8 ps; hold -57.2 ps at FF, TNS -35,952.4 ps).
The worst hold endpoints at both corners are closest-hit registers of lanes 6 and 7 (u_closest_hit.g_lane[6].g_ray[1].t_q[29] at -53.5 ps SS and -62.5 ps FF), which the ECO's later rounds repair.
Its check of slew and capacitance on the same extraction (report_check_types -max_slew -max_capacitance -violators) lists no pin, so the slew split after global routing held on the routed wires.
Round 1 then added 22 port buffers and 41 repeaters on the scan gates' port wires, moved clock pins of the gated branches and buffered seven groups of clock pins over the slew limit (80 new or resized cells, 115 nets rerouted), and its route began at 01:10.
Ten minutes in, that route stopped on a pin without access point::

   [ERROR DRT-1231] Pin u_closest_hit.g_lane\[5\].g_ray\[2\].prim_q\[30\]$_SDFF_PP0_/SE does not have access point

This is the SE pin of a scan flop, as in seven of the eight stops on record.
The stage's access step moved the flop to another site, and the route began again from the round's global route at 01:21, unattended.

ECO routes on held wiring (probe)
---------------------------------

Each ECO route is a full detailed route: its first two iterations reroute every net, whatever the round changed.
On the slice's round 2 (743 nets rerouted) they took 49.6 and 48.6 min of processor time, against 1 h 55 min for the whole route on 14 threads (794, 136, 126, 5 and 0 violations, 10 min 42 s).
A probe tried to route only the changed nets.
It ran ``openroad -python`` on 4 threads in a work folder outside the build, on slice-16's round-2 global route (5_4_eco_groute.odb).
Each net that still had its wire became special wiring for the route, with the wire's segments, vias and patches (the patches read from a DEF of the same database), and its guides were taken off.
After the route the special wiring was removed and the guides put back.

- With all 42,178 routed nets held (830,444 shapes) and the 741 changed nets routed, the first iteration took 16.6 min of processor time, a third of the full route's. The route went 652, 193, 126, 60, 51 and 51 violations and was stopped after its sixth iteration. Of the 51, 39 were shorts on M2 and M3 between a held wire and the net of a new cell, which the router cannot move, and the rest end-of-line and spacing faults. The router's write-back then stopped with signal 11 in dbITerm::setAccessPoint, on the pins of the held nets.
- With the held nets' pins disconnected during the route, and the 2,269 nets whose wires lay within 0.1 um of a changed cell's pins rerouted as well, the first iteration took 46.8 min of processor time and left 6,589 violations. The probe was stopped there, and the cause of those violations was not read.

The ECO keeps its full routes.

Routed top before the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

The project's target scripts ran on the route's database and extraction (5_3_fillcell.odb and .spef) in the clean checkout, one thread each beside the ECO's first round, with slice-16's final database and netlist.
A netlist of the routed top, without its physical-only cells, was written for flat timing from the same database.

scripts/check_vt.tcl (ODB the routed top, SLICE_ODB the slice's final database)::

   PASS slvt: rtu_slice: 1695 of 42563 standard cells are SLVT (4.0%), limit 25%
   PASS slvt: rufiji_rtu alone: 3060 of 72729 standard cells are SLVT (4.2%), limit 25%
   PASS slvt: unit, rufiji_rtu with 8 rtu_slice: 16620 of 413233 standard cells are SLVT (4.0%), limit 25%

scripts/check_clock_pins.tcl, offsets from the top registers' mean arrival (619.1 ps at SS, 405.2 ps at FF)::

   PASS clock_pins: slow: every slice within 58.8 ps of the top's mean clock arrival     (-30.9 to +9.5 ps)
   PASS clock_pins: fast: every slice within 58.8 ps of the top's mean clock arrival     (-7.4 to +21.3 ps)

As in top-19, u_slice2 is the latest slice and slices 6 and 7 the earliest.

scripts/flat_timing.tcl (the routed top's netlist and extraction, slice-16's final netlist and extraction, the rebudgeted port set), then scripts/budget_table.py on its port figures::

   FLAT FAIL func slow setup: WNS -0.081 ns, TNS -0.339 ns
   FLAT FAIL func slow hold: WNS -0.053 ns, TNS -8.109 ns
   FLAT FAIL func fast hold: WNS -0.063 ns, TNS -48.658 ns           (setup +0.194 ns)
   FLAT DONE shift slow                                              (setup +0.340 ns, hold +0.005 ns)
   FLAT FAIL shift fast hold: WNS -0.019 ns, TNS -0.066 ns           (setup +0.698 ns)
   worst setup margin -0.034 ns at u_slice7 qw_data, worst hold margin -0.026 ns at u_slice5 res_data
   FAIL budget: u_slice7 qw_data setup margin -0.034 ns
   FAIL budget: u_slice5 res_data hold margin -0.026 ns
   FAIL budget: u_slice6 res_data hold margin -0.026 ns

Both scripts exit 1 here, as they should on a layout that the ECO has not yet repaired.
The worst setup path at SS runs from the packer (u_packer.qw_data_q[10]) into the far slice's boundary register (u_slice7 write_data_q[10], -80.8 ps), a path that the top's own timing reads through the slice's view, and the next is the top's own, from the crossbar to a closest-hit clock gate's enable (u_closest_hit.g_lane[4].g_ray[3].u_gate.u_icg, -60.1 ps), the ECO's first figure.
The worst hold paths at both corners end at closest-hit registers of lanes 6 and 7, as in the ECO's report.
Flat timing, the budget table and the SLVT count of the final layout wait for the ECO's three rounds.
