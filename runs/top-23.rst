Run slice-18 and top-23: the release build with the port buffers and clock moves before routing and one ECO round
=================================================================================================================

The machine was replaced again and the build folder was empty.
The release build began a fifth time on 27 December 2026 at 08:53: ``make -j2 slice-views top-synth`` in a clean checkout at b1e9581 into an empty build folder, on a machine with 15 cores and 47 GB.

A full build had needed about 6.5 h with two ECO rounds (runs/top-22.rst), more than a session leaves before its results must land.
Each ECO round of the top routes the whole top again, about an hour, so the commits below move the first round's work ahead of the detailed route and leave one round, which runs only where the route's extraction shows a violation:

- 8e3b9d3: the port buffers and the repeaters on the scan gates' port wires (now flow/rufiji_rtu/top_edits.tcl) and the gate balance, clock leaf buffers and enable skew (flow/rufiji_rtu/gate_clock_balance.tcl) run in the clock tree stage (flow/rufiji_rtu/cts_post.tcl), on the placement estimate and ahead of its repair; the ECO has one round, flow/rufiji_rtu/eco_repair.tcl, on the route's extraction.
- 0c68de7: a check on the route's extraction (flow/rufiji_rtu/eco_check.tcl) writes 5_4_eco_check.txt, and the stage (flow/rufiji_rtu/eco_stage.sh) runs the round only when it reads "repair".
- 3f46c7a: the clock tree stage estimates the parasitics again after the edits that change nets outside the resizer (below).
- 0bbdac7: the global routing stage repairs setup on its parasitics; a hold repair there was tried and taken out (below).

Slice-18
--------

The slice's inputs are those of slice-17, and its stages took 66 min on 14 threads (08:53 to 09:59, views included).
The ECO's reports repeat slice-17's figure for figure (setup -1.8 ps in the flow's own SS view after round 2, hold +9.3 ps at FF; 6 and 372 new or resized cells in rounds 1 and 2).
``signoff run signoff/rtu_slice.toml -j 3 --out ../signoff-slice23`` (09:59 to 10:27, beside the top's stages) gives::

   SIGNOFF PASS rtu_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   figures: ... synth_cells=35693 ... wire_length_um=2.4845e+05 power_mw=30.073 ... setup_slack_ns=0.025514 hold_slack_ns=0.00928

Every figure equals slice-15's, slice-16's and slice-17's.

Top-23
------

Synthesis ran beside the slice (08:53 to 08:55), the floorplan at 09:59 and placement from 10:00 to 10:13, all with the inputs of top-22.

Clock tree stage
~~~~~~~~~~~~~~~~

The first attempt (0c68de7, 10:13) stopped 7.5 min in, at the first repeater on a scan port wire::

   top edits: 24 port buffers
   [ERROR EST-0104] inconsistent parasitics state

The port buffers' nets are made by odb, and the placement estimate did not know them; flow/rufiji_rtu/slice_clock_tap.tcl already estimates again after each of its own odb edits.
With 3f46c7a the stage ran from 10:23 to 10:35 (12 min).
On the placement estimate after the slice clock tap (slices at -12.9 to -9.0 ps at SS and +11.6 to +14.9 ps at FF from the top registers' mean) it made:

- 24 port buffers (top-22's ECO: 22) and 43 repeaters on the scan gates' port wires (41);
- five clock pin moves of result FIFO gates, g_slice[1] entry 0 (136 registers, +40.7 ps, to delaynet_11_clk) and the small gates of slices 6 and 7 (3 registers each, +43.6 to +44.7 ps, to delaynet_9_clk); every other gate within the 40 ps band;
- one clock leaf buffer (clknet_leaf_126_clk_regs, 93.7 ps of clock slew; top-22's ECO: ten on the extraction);
- delay buffers at the clock pins of 12 closest-hit gates whose enables missed setup or came within 10 ps of it, the worst g_lane[2].g_ray[2] at -103.8 ps (5 buffers, then +15.7 ps).

The stage's repair then found one setup endpoint and 8,779 hold endpoints (worst -96.8 ps, u_closest_hit.g_lane[2].g_ray[2].v_q[10] D), and ended at +8.8 ps of hold against its margin of 15 ps (RSZ-0064).

Global routing stage
~~~~~~~~~~~~~~~~~~~~

The first attempt, at 3f46c7a, repaired setup and hold on the global route's parasitics after the electrical repair; it ran from 10:35 to 12:03 (1 h 26 min) and failed:

- The global route needed 17 extra iterations to clear its overflow (7.5 min; top-22 with the same layer settings routed without them) and ended at 1,381,623 um with no overflow.
- The electrical repair found 1,434 slew violations, resized 608 cells and added 1,208 buffers on 879 nets (about 19 min on one thread).
- Setup on those parasitics was -126.2 ps on 74 endpoints, the worst the enable of u_closest_hit.g_lane[3].g_ray[3]'s gate; the repair took it to +0.1 ps with 10 buffers, 56 resized cells (47 of them a Vt swap) and 5 pin swaps.
- Hold was -51.9 ps on 3,540 endpoints. The repair had all but one repaired after about 1,730 passes, then stayed at u_crossbar.g_lanes[2].data_q[8] SI (-12.6 ps) until pass 3,540 while the cell area grew from +0.1% to +0.2%, and ended after 3,560 passes (54 min on one thread) at +15.0 ps.
- The incremental global route after it stopped with congestion::

     [ERROR GRT-0116] Global routing finished with congestion.

A second attempt at fc3a503, with the hold repair held to 2,000 passes, ran in a copy of the build folder from 11:51 and was stopped at 12:05, once the first had shown the congestion.
Commit 0bbdac7 takes the hold repair out of the stage and leaves hold to the ECO's round on the route's extraction, as top-22's first ECO round repaired it; the stage ran again from 12:05.

At 0bbdac7 the stage ran from 12:05 to 12:38 (32.5 min, beside a CI run until 12:17).
Global route, electrical repair and setup repair repeat the first attempt's figures (1,381,623 um after 17 extra iterations; 1,434 slew violations, 608 resized cells and 1,208 buffers; setup -126.2 to +0.1 ps).
The stage's own report after them::

   grt repaired slow: setup WNS 0.1 ps, hold WNS -39.2 ps
   grt repaired fast: setup WNS 228.8 ps, hold WNS -51.9 ps

The slew split took four nets (eight loads each, 67.8 to 115.0 um from their drivers; top-22: six), and left one pin over the limit on the global route's parasitics, wire24117/A at 335.7 ps against 320 ps.

Detailed routing
~~~~~~~~~~~~~~~~

The detailed route on 14 threads began at 12:38, with nothing else beside it.

.. list-table:: detailed route, iterations against top-22
   :header-rows: 1

   * - Iteration
     - top-23
     - top-22
   * - 0
     - 29,425 violations, 24.2 min
     - 28,400 violations, 23.5 min
   * - 1
     - 4,586 violations, 30.6 min
     - 4,260 violations, 32.2 min
   * - 2
     - 3,203 violations, 22.3 min
     - 3,287 violations, 22.2 min
   * - 3
     - 86 violations, 11.9 min
     - 153 violations, 13.3 min

Peak memory was 29.8 GB through iteration 3, and the wire stood at 1,228,685 um after it.

Iterations 4 to 6 then left 9, 7 and 7 violations (6.9, 1.5 and 0.7 min; top-22 went 1, 1 and 0), among them metal spacing on M3 (4) and M4 (1), at 1,228,694 um of wire.
Iteration 7 began at 14:22 and was 40% through at 14:25, when the session's results had to land.
The route's end, the ECO's check and round, finish, the top's sign-off, ``make flat`` and ``make targets`` come after it in the chain, and none of them is in this record.

Build time
~~~~~~~~~~

With the changes of this run, the top's stages took: floorplan 1 min, placement 13, clock tree 12, global routing 32.5, detailed routing 1 h 44 min through iteration 6.
With the slice's 66 min, the stages that stood come to about 3 h 50 min up to the route's last iterations (5 h 30 min of wall clock here, with the failed attempts of the clock tree and global routing stages).
An ECO round, where the check calls for one (hold stood at -51.9 ps at FF on the global route's parasitics), about an hour, finish, and the top's sign-off, over an hour, would bring a build to about 6 h 20 min, so the flow's build still does not fit the part of a session before its results must land; the detailed route and the ECO's route are most of it.
