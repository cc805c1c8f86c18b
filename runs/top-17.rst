Run top-17 and slice-12: the release build from an empty build folder
=====================================================================

The build folder of the release build of runs top-16 and slice-11 did not survive a change of machine, so the release build began again: ``make`` from a clean checkout into an empty build folder, with the thread counts pinned in the Makefile (8 for the slice, 12 for the top, 14 for the top's detailed routing and ECO).
It began on 25 December 2026 at 12:42 with ``make top-route`` at commit 8bc3d92, and took commits e63fc64 (the ECO's later rounds buffer clock pins, in place of the clock stage) and f068cf2 (one view procedure for both levels) before the stages that read them ran.
The machine has 15 cores and 47 GB, and the stages below ran faster than on the machine of top-16.

Slice-12
--------

The slice's inputs are those of slice-11 (commit 4945870 on), except the view script, whose steps moved into flow/scripts/view_timing.tcl at f068cf2.

.. list-table:: release build, slice, 8 threads
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 1 min (to 12:45)
   * - floorplan
     - 1 min
   * - placement
     - 4 min
   * - clock tree
     - 1 min
   * - global routing
     - 5 min
   * - detailed routing, fill
     - 27 min (12:56 to 13:23)
   * - extraction ahead of the ECO
     - under 1 min
   * - ECO, two rounds
     - 33 min (13:24 to 13:56; each route about 14 min)
   * - finish
     - 2 min
   * - views, SS, FF and TT
     - 5 min (to 14:03)

The ECO's own reports on its extractions::

   eco after slow: setup WNS 1.5 ps TNS 0.0 ps, hold WNS 14.1 ps TNS 0.0 ps      (round 1)
   eco after fast: setup WNS 153.0 ps TNS 0.0 ps, hold WNS -16.7 ps TNS -177.2 ps
   eco after slow: setup WNS 1.4 ps TNS 0.0 ps, hold WNS 17.5 ps TNS 0.0 ps      (round 2)
   eco after fast: setup WNS 153.0 ps TNS 0.0 ps, hold WNS 3.0 ps TNS 0.0 ps

These are the flow's figures with its own derates and uncertainty, not the sign-off's.
The three Liberty views and the LEF abstract written by the stage are byte for byte the same as those that the view script of 8bc3d92 writes from the same database (run by hand into another folder, one corner a session, and compared with cmp).

``make signoff-slice`` at f068cf2 (13:59 to 14:11, beside the top's floorplan and placement)::

   PASS  electrical   13 of 13 items passed, 98 s
   PASS  slack        36 of 36 items passed, 100 s
   PASS  drc          3 of 3 items passed, 328 s
   PASS  faults       5 of 5 items passed, 340 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_slice_results_per_kcycle=83.3 synth_cells=35979 die_area_um2=18431 core_area_um2=17839
            cell_area_um2=5947.8 wire_length_um=2.53e+05 power_mw=30.05 period_ns=1.176
            setup_slack_ns=0.053972 hold_slack_ns=0.002951 timed_endpoints=23964 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rtu_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Every figure is that of slice-11 (runs/top-16.rst), so the slice stages repeat at 8 threads on another machine.
The lock check reads N/A, since the clean checkout does not stand where the specification's lock folder is beside it; ``signoff lock`` passes in the development checkout.

Top-17
------

The top's inputs up to its detailed route are those of top-16's second build at 4945870, and every figure that was read repeats it: 5,111 hold buffers in the clock tree stage; 1,540 slew violations, 643 cells resized and 1,235 buffers added by the repair after global routing, with 25 pins left over the limit (worst _074758_/A2 at 371.5 ps) and 1,353,407 um of global route; detailed routing went 33,346, 5,631, 4,329, 186, 21, 3 and 0 violations and ended at 1,204,571 um, the figures of top-16.
The ECO's first round then gave the same 94 new or resized cells and 136 rerouted nets as there.
scripts/check_clock_pins.tcl on the route's database and extraction (5_3_fillcell.odb and .spef, before the ECO, run by hand at 18:10) gives top-16's figures to the 0.1 ps: PASS at SS (slices -22.1 to +0.5 ps from the top registers' mean arrival of 646.2 ps) and at FF (+4.8 to +19.4 ps from 420.7 ps), so the difference of up to 18.5 ps at FF between the clock tree's estimate and the extraction stands as in runs/top-16.rst.

.. list-table:: release build, top
   :header-rows: 1

   * - Stage
     - Threads
     - Time
   * - synthesis
     - 12
     - 2 min (12:42 to 12:44, ahead of the slice stages)
   * - floorplan
     - 12
     - 1 min (14:04)
   * - placement
     - 12
     - 10 min
   * - clock tree
     - 12
     - 10 min
   * - global routing with its repair
     - 12
     - 25 min (to 14:50)
   * - detailed routing, fill
     - 14
     - 1 h 58 min (14:50 to 16:48; the router's own count 1 h 54 min, 31.4 GB at the peak)
   * - extraction ahead of the ECO
     - 12
     - 2 min
   * - ECO, round 1
     - 14
     - repair 3 min (16:51 to 16:54); route 16:54 to 18:04, 1,523 and 785 violations, then a stop at the start of the third iteration on a pin without access point; route again from 18:05, cut off by the end of the session

The stop was the one of top-16's round 1, on the same pin::

   [ERROR DRT-1231] Pin g_slice\[3\].u_result_fifo.valid_q\[0\]$_SDFF_PP0_/SI does not have access point

The access step (flow/scripts/eco_access.tcl) moved that flop to another site, took the wires off its nets, routed them globally and wrote the round's global route again (under a minute), and the stage went on with a new route from it, as the route now takes no checkpoint.
The stage's state was then ``round 1 repaired`` with the moved flop in the round's global route, so the next run of the stage with the same inputs begins at that route.
In top-16 the route from the checkpoint after the same move went 820, 785, 785, 25, 7, 7 and 0 violations.

The ECO's later rounds on real databases
----------------------------------------

The later rounds' script (flow/rufiji_rtu/eco_repair.tcl) now begins with the clock buffers of flow/rufiji_rtu/clock_slew.tcl, which until e63fc64 stood in a clock stage after the ECO, and no route of the top has yet run it as part of the stage.
Two probes ran it on the release build's own databases, in work folders of their own, one thread each, beside the ECO's first route:

- the whole script on the detailed route's database and extraction (5_3_fillcell.odb and .spef standing for a round's result), 16:49 to 17:08: no clock pin was over the limit on that extraction (``clock slew: 0 buffers``; the 33 pins over it are the OAI22 inputs and the input of place21155, on signal nets); repair_design added 7 buffers on 9 nets, setup repair resized 14 cells, hold repair added 278 buffers, the slew split put one repeater on the net into place21155, and the round ended at setup +1.6 ps and hold +21.3 ps at SS, setup +246.3 ps and hold +10.0 ps at FF, on that extraction with placement estimates for the changed nets, with 1,941 new or resized cells and 3,676 nets to route;
- the clock buffers alone on the first round's result before its detailed route (5_4_eco_groute.odb, placement estimates), with the slew limit lowered to 200 ps for the probe so that a clock pin breaks it: the only clock pin over it was the clock pin of u_out_regs.u_dist_gate.u_icg, which the first round's gate balance had moved to clknet_leaf_13_clk, 272.5 um from that net's driver; it got clock_slew_1, whose input then read 114.3 ps of slew, with its input wire taken as 32.0 ps, the wire to the nearest load left on the net (wire23561/A, 51.5 um from the buffer).

The first probe exercises the order of the script's steps on a real database; the second the buffer's placement, connection and wire assumption. Neither judges the buffers on an extraction: that comes with round 2 of the stage.
