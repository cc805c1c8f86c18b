Run top-19 and slice-14: the release build again from an empty build folder, with repeaters before the top's detailed route
==========================================================================================================================

The build folder of runs top-18 and slice-13 did not survive another change of machine, so the release build began again: ``make -j2 top-grt`` in a clean checkout at 504d3b8 into an empty build folder, on 26 December 2026 at 00:10.
The machine has 15 cores and 47 GB.
Before the top's stages that read them ran, the build took these commits:

- 2352ee4 and 4249612: the repair after the top's global route puts repeaters on the nets that it leaves over the slew limit (section Global routing);
- f340aa0: scripts/check_clock_pins.tcl reads the slice clock pins on the global route's parasitics with ESTIMATE=global_route.

The slice's inputs are those of slice-13 (576132e on).

Slice-14
--------

.. list-table:: release build, slice, 14 threads
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 2 min (00:10 to 00:12, beside the top's synthesis)
   * - floorplan
     - 1 min
   * - placement
     - 3 min (begun again at 00:13, when the build was restarted to take 2352ee4)
   * - clock tree
     - 1 min
   * - global routing with its repair
     - 4 min (to 00:21)
   * - detailed routing, fill (12,431, 1,475, 1,114, 25, 3, 3 and 0 violations; the router's own count 1,079 s)
     - 19 min (to 00:40)
   * - extraction ahead of the ECO
     - under 1 min
   * - ECO, two rounds
     - 24 min (00:40 to 01:05; routes of 10 min each)
   * - finish
     - 3 min
   * - views, SS, FF and TT
     - 7 min (to 01:15)

The slice took 1 h 4 min, against 1 h 55 min for slice-13 with the same inputs and the same 14 threads on the machine of 25 December.
The detailed route went through the same counts of violations as slice-13's, and the ECO's reports repeat slice-13's figure for figure::

   eco before slow: setup WNS 11.3 ps TNS 0.0 ps, hold WNS 19.3 ps TNS 0.0 ps
   eco before fast: setup WNS 168.1 ps TNS 0.0 ps, hold WNS 3.6 ps TNS 0.0 ps
   eco: 6 new or resized cells, 12 nets rerouted                                   (round 1)
   eco after fast: setup WNS 167.8 ps TNS 0.0 ps, hold WNS -7.8 ps TNS -30.9 ps
   eco: 231 new or resized cells, 464 nets rerouted                                (round 2)
   eco after slow: setup WNS 10.8 ps TNS 0.0 ps, hold WNS 23.3 ps TNS 0.0 ps
   eco after fast: setup WNS 167.7 ps TNS 0.0 ps, hold WNS 6.7 ps TNS 0.0 ps

So the slower stages of slice-13 came from that machine or its load, not from the new netlist or the thread count.

``signoff run signoff/rtu_slice.toml -j 3`` in the clean checkout (01:17 to 01:46, beside the top's placement and clock tree)::

   PASS  record       15 of 15 items passed, 0 s
   figures: bench_slice_results_per_kcycle=83.3 synth_cells=34994 die_area_um2=18431 core_area_um2=17839
            cell_area_um2=5731.8 wire_length_um=2.4239e+05 power_mw=29.83 period_ns=1.176
            setup_slack_ns=0.034436 hold_slack_ns=0.006736 timed_endpoints=23964 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rtu_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``signoff run signoff/rtu_slice.toml --release -j 3`` on the same layout (02:22 to 02:53, beside the top's global routing) gives the same::

   SIGNOFF PASS rtu_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Every figure equals slice-13's (runs/top-18.rst).
The lock check reads N/A, since the clean checkout does not stand where the specification's lock folder is beside it.

Top-19
------

.. list-table:: release build, top
   :header-rows: 1

   * - Stage
     - Threads
     - Time
   * - synthesis
     - 12
     - 2 min (00:10 to 00:12)
   * - floorplan
     - 12
     - 1 min (01:15 to 01:16)
   * - placement
     - 12
     - 10 min (to 01:26, beside the slice's sign-off)
   * - clock tree
     - 12
     - 10 min (to 01:36, beside the slice's sign-off)
   * - global routing with its repair, at 2352ee4
     - 12
     - 25 min (to 02:01; the project's repair 18 min of it)
   * - global routing with its repair, at 4249612
     - 12
     - 24 min (02:22 to 02:46, beside the slice's release run; the project's repair 19 min of it)

The netlist and the stages through the clock tree are those of top-18, and its figures repeat there: 1,414 slew violations, 627 cells resized and 1,065 buffers added on 841 nets by the repair after global routing, 1,356,129 um of global route without overflow.

Global routing
~~~~~~~~~~~~~~

In top-18 the repair after global routing (flow/rufiji_rtu/grt_post.tcl) left 32 pins over the slew limit on the global route's parasitics: the A2 inputs of eight OAI22 cells at 461 to 466 ps, place20661/A at 375.5 ps, and OAI22 inputs at 324 to 368 ps, each net with its loads in one cluster far from its driver (runs/slew-split.rst).
Commit 2352ee4 ran the slew split of the ECO's later rounds (flow/rufiji_rtu/eco_slew_split.tcl) in that repair, right after repair_design and inside its incremental global route.
There it read no pin over the limit (``eco: 0 nets split for slew``), and after the incremental route the same 32 pins stood over it again: the repair's own view of its new nets is not the view of their routes.

A probe on that stage's database (openroad on 8 threads, in a work folder of its own) loaded it with the SS libraries and the slice's slow view, estimated parasitics from the global route, and ran the split inside a new incremental route:

- before the split, the 32 pins as in the stage's report (_081792_/A2 at 463.0 ps);
- the split took five nets::

     eco: slew split net19270: 8 loads 145.1 um from place19271, repeaters slew_split_1, slew_split_2
     eco: slew split net19103: 8 loads 121.8 um from place19104, repeaters slew_split_3
     eco: slew split net19008: 8 loads 128.4 um from place19009, repeaters slew_split_4
     eco: slew split net18780: 8 loads 118.4 um from place18781, repeaters slew_split_5
     eco: slew split net20661: 1 loads 108.8 um from place20662, repeaters slew_split_6

- after legalization (largest move 1.1 um) and the incremental route, no pin over the limit; the worst was _081696_/A2 at 299.0 ps, and _081792_/A2 read 131.1 ps.

Commit 4249612 moves the split there: after the repair's incremental route, on the global route's parasitics, in a second incremental route.
The stage at 4249612 split the same five nets and its closing report lists no pin over the slew limit or the capacitance limit on the global route's parasitics (top-18: 32 pins).
Whether the routed wires keep the five nets within the limit is read on the route's extraction (section Detailed routing).

Slice clock pins before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

scripts/check_clock_pins.tcl on the clock tree stage's database (placement estimate) and on the global route's (ESTIMATE=global_route, commit f340aa0), both in the clean checkout, offsets from the top registers' mean arrival in ps:

.. list-table:: slice clock pins, top-19, scripts/check_clock_pins.tcl
   :header-rows: 1

   * - Slice
     - SS, clock tree (pin, offset)
     - SS, global route (pin, offset)
     - FF, clock tree (pin, offset)
     - FF, global route (pin, offset)
   * - u_slice0
     - 375.8, -3.4
     - 423.6, -13.4
     - 239.2, +16.3
     - 282.0, +5.7
   * - u_slice1
     - 375.1, -4.1
     - 422.8, -14.2
     - 238.7, +15.7
     - 281.3, +5.0
   * - u_slice2
     - 372.6, -6.7
     - 432.5, -4.4
     - 236.0, +13.1
     - 290.2, +14.0
   * - u_slice3
     - 375.8, -3.4
     - 423.8, -13.1
     - 239.2, +16.3
     - 282.3, +6.0
   * - u_slice4
     - 375.3, -3.9
     - 423.1, -13.8
     - 238.8, +15.9
     - 281.6, +5.3
   * - u_slice5
     - 372.0, -7.3
     - 429.3, -7.7
     - 235.6, +12.7
     - 286.9, +10.7
   * - u_slice6
     - 373.8, -5.4
     - 430.8, -6.2
     - 237.6, +14.7
     - 288.7, +12.4
   * - u_slice7
     - 373.2, -6.0
     - 430.2, -6.8
     - 237.1, +14.2
     - 288.3, +12.0

The top registers' mean arrival is 609.1 ps (SS) and 383.0 ps (FF) on the clock tree's estimate, and 666.8 ps and 436.3 ps on the global route's.
Every slice is within the limit of 58.8 ps on both estimates.
The global route's estimate puts the slice pins 47 to 60 ps later at SS and 43 to 54 ps later at FF than the placement estimate, and the top registers 57.7 ps and 53.3 ps later, so the offsets move by -10.6 to +2.3 ps.
In top-16 the route's extraction put the slice pins 1 to 9 ps later than the placement estimate at SS on slices 0 to 5 and 15 ps earlier on slices 6 and 7 (runs/top-16.rst); which of the two estimates the extraction of this route follows is read in section Detailed routing.
The same check with ESTIMATE=global_route on the clock tree stage's database, which holds no global route, fails as it should::

   FAIL clock_pins: estimate_parasitics -global_routing on build/rufiji_rtu/results/asap7/rufiji_rtu/base/4_cts.odb: EST-0005

The unread queue-write bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's views give qw_data[382:320] no capacitance and no timing check: the slice reads qw_data[383] and qw_data[319:0] only (rtl/rtu_slice.v), as the specification leaves bits 382:320 of every beat unused.
The top still registers those 63 bits in the packer and drives each over one net to all eight slices.
On top-19's first global route, a probe (openroad, reading the route's guides) gave those 63 nets 61,839 um of guide length, 3.7% of the design's 1,654,566 um, and the estimate gave each about 165 fF of wire and 1.6 to 2.1 ns of slew at slices 5 to 7, where no limit applies, since a pin that the view leaves without capacitance has none.
They are timed nowhere and load no logic, so they cost wire, routing time and the packer's registers, not timing.
The design is unchanged: tying those slice inputs at the top is an RTL change after RTL freeze, and it is listed in the README as a weakness.

Detailed routing
~~~~~~~~~~~~~~~~

The detailed route ran on 14 threads from 02:46 to 04:42 (1 h 56 min; the router's own count 1 h 51 min 44 s, 19.6 h of processor time, 31.1 GB at the peak), partly beside a CI run on a clean clone at the start of its second iteration.
It went 33,682, 5,829, 4,614, 204, 34 and 0 violations (top-17: 33,346, 5,631, 4,329, 186, 21, 3 and 0) and ended at 1,214,423 um of wire.
After the first iteration most violations lay on M2 (7,230 end-of-line keep-out, 4,006 recheck, 3,335 shorts), and M7 held 8,348 um of wire, under 1% of it.

The extraction ahead of the ECO (5_3_fillcell.spef) took 1 min.
The ECO's first report on it::

   eco before slow: setup WNS -53.7 ps TNS -5019.8 ps, hold WNS -29.6 ps TNS -1840.3 ps
   eco before fast: setup WNS 175.8 ps TNS 0.0 ps, hold WNS -57.2 ps TNS -35952.4 ps

These are the flow's figures with its own derates and uncertainty, not the sign-off's.

Slice clock pins on the route's extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

scripts/check_clock_pins.tcl on the route's database and extraction (5_3_fillcell.odb and .spef, before the ECO), one thread beside the ECO::

   SS: top registers 618.5 ps mean arrival, skew 168.3 ps; slices -33.7 to +7.6 ps    PASS
   FF: top registers 404.9 ps mean arrival, skew 138.2 ps; slices -5.4 to +23.9 ps    PASS

.. list-table:: slice clock pin arrival, top-19: clock tree stage's estimate, global route's estimate and the route's extraction, ps
   :header-rows: 1

   * - Slice
     - SS estimate
     - SS global route
     - SS extracted
     - FF estimate
     - FF global route
     - FF extracted
   * - u_slice0
     - 375.8
     - 423.6
     - 369.9
     - 239.2
     - 282.0
     - 247.5
   * - u_slice1
     - 375.1
     - 422.8
     - 374.5
     - 238.7
     - 281.3
     - 250.8
   * - u_slice2
     - 372.6
     - 432.5
     - 396.3
     - 236.0
     - 290.2
     - 268.7
   * - u_slice3
     - 375.8
     - 423.8
     - 369.8
     - 239.2
     - 282.3
     - 247.4
   * - u_slice4
     - 375.3
     - 423.1
     - 375.2
     - 238.8
     - 281.6
     - 251.3
   * - u_slice5
     - 372.0
     - 429.3
     - 366.1
     - 235.6
     - 286.9
     - 246.6
   * - u_slice6
     - 373.8
     - 430.8
     - 355.8
     - 237.6
     - 288.7
     - 239.7
   * - u_slice7
     - 373.2
     - 430.2
     - 355.0
     - 237.1
     - 288.3
     - 239.4

The extraction follows the placement estimate, not the global route's: against the placement estimate the pins differ by -18.2 to +23.7 ps at SS and +2.1 to +32.7 ps at FF, against the global route's by -75.2 to -36.2 ps and -49.0 to -21.5 ps.
So the global route's estimate of these clock nets is no better ground for balancing them than the placement estimate.
The largest difference is u_slice2's (+23.7 ps at SS, +32.7 ps at FF), the pin nearest the junction on the upper row's west side; slices 6 and 7, the middle and outer columns east of the junction, come out about 18 ps early at SS, as in top-16.
Why u_slice2's branch came out late was not traced.
The estimate and the extraction therefore do not yet agree within a few ps at every slice pin, which class 1 of the closure asks; the offsets pass at both corners on this extraction, and the final check is on the finish stage's extraction after the ECO.

ECO
~~~

``make top-finish`` began the ECO at 04:43.
Its first round (flow/rufiji_rtu/eco.tcl) put buffers on 22 ports and 44 repeaters on the scan gates' port wires, changed 82 cells and 121 nets in 2 minutes, and its route began at 04:46.

The round's route (flow/scripts/eco_route.tcl, 14 threads) read 803,284 guides, and its track assignment reported the same 352,370 vertical and 262,772 horizontal wires as the full route's, so it assigns tracks to every net of the design, not to the 121 rerouted ones.
Its first iteration took 27 min 29 s (the full route's 28 min 52 s) to 1,486 violations, with 19 to 29 GB in use.
Whatever the size of its change, each ECO route of the top thus costs about as much per iteration as the full route; in top-17 the same round needed 1,523 and 785 violations in its first two iterations.
The count after the first iteration (1,486, against the full route's 33,682) suggests that the router keeps the existing wires and routes the unwired nets anew, while it still works through every region of the die in each iteration; this is read from its log, not traced in the router's code.
It is why each of the top's three ECO rounds takes about an hour or more, against minutes for the change itself.
The second iteration ended at 735 violations at about 05:43 (top-17: 785), and the route was in its third iteration when this record was written; the stage goes on until the session's end, and its saved state (5_4_eco_state.txt, round 1 repaired) lets a later run with the same inputs begin at this round's route if the build folder survives.
