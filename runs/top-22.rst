Run slice-17 and top-22: the release build with the top's new global routing layers and two-round ECO
=====================================================================================================

The machine was replaced again and the build folder was empty.
The release build began a fourth time on 27 December 2026 at 02:57: ``make -j2 slice-views top-synth`` in a clean checkout at b33f229 into an empty build folder.
The checkout took commits 7a26cef and a7b2058 before the top's stages, and 2267f20 before the top's global route.
The machine has 15 cores and 47 GB.

Against top-21, two changes of the top's flow aim to shorten the build, which has not fitted one session since the slice's count framing:

- 7a26cef and 2267f20: from global routing on, the global route holds back 40% of M2, 30% of M3 and 20% of the layers above (flow/rufiji_rtu/fastroute.tcl), against the platform's 25% on every layer.
  Floorplan and placement keep the platform's value.
- a7b2058: the ECO has two rounds instead of three.
  The first round now runs the timing and electrical repair right after its port buffers and clock moves (flow/rufiji_rtu/eco_timing.tcl).
  The wires to the moved clock pins are taken as they were before the moves.
  The second round repairs on the first round's routed wires, as the third did.

Slice-17
--------

The slice's inputs are those of slice-16, and its stages took 1 h 2 min on 14 threads (02:57 to 03:59, views included): synthesis 2 min, floorplan and placement 5 min, clock tree 1 min, global routing 4 min, detailed routing 18 min, ECO 23 min (routes of 10 min each), finish 2 min, views 8 min.
The ECO's reports repeat slice-16's figure for figure::

   eco before fast: setup WNS 132.0 ps TNS 0.0 ps, hold WNS -1.8 ps TNS -5.2 ps
   eco: 6 new or resized cells, 12 nets rerouted                                   (round 1)
   eco: 372 new or resized cells, 743 nets rerouted                                (round 2)
   eco after slow: setup WNS -1.8 ps TNS -1.8 ps, hold WNS 18.4 ps TNS 0.0 ps
   eco after fast: setup WNS 144.6 ps TNS 0.0 ps, hold WNS 9.3 ps TNS 0.0 ps

``signoff run signoff/rtu_slice.toml -j 3 --out ../signoff-slice22`` in the clean checkout (03:59 to 04:26, beside the top's placement and clock tree) gives::

   SIGNOFF PASS rtu_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   figures: synth_cells=35693 wire_length_um=2.4845e+05 power_mw=30.073 setup_slack_ns=0.025514 hold_slack_ns=0.00928

Every figure equals slice-15's and slice-16's.

Top-22
------

Synthesis ran again after 7a26cef, which changes the top's configuration (03:59 to 04:01).
Floorplan took 1 min, placement 12 min and the clock tree 10 min (to 04:24), whose repair added 176 hold buffers and left some hold misses inside its margin (RSZ-0064).

Global routing layers
~~~~~~~~~~~~~~~~~~~~~

After the first iteration of top-19's detailed route most violations lay on M2, the layer of pin access, which also carries the rails and the via stacks from the M5 straps (runs/top-19.rst).
Commit 7a26cef held back 60% of M2, 45% of M3, 20% of M4 and 15% above in the global route.
That global route overflowed and had not cleared after 30 extra iterations and the release of a clock net's non-default rule, so the stage was stopped at 05:00.
Three global routes outside the flow, on the clock tree database with plain pin access and two threads each, then gave:

.. list-table:: global route of top-22's clock tree database (probes)
   :header-rows: 1

   * - Held back (M2, M3, M4, above)
     - Result
     - Wire
     - Demand in tracks, M2 to M7
   * - 25%, 25%, 25%, 25% (platform)
     - no overflow in one pass
     - 1,359,894 um
     - 512k, 469k, 519k, 298k, 299k, 13k
   * - 40%, 30%, 20%, 20%
     - no overflow in one pass
     - 1,374,142 um
     - 417k, 446k, 588k, 332k, 325k, 22k
   * - 45%, 35%, 20%, 15%
     - overflow after 18 extra iterations, stopped
     - not read
     - not read

Usage stays under 26% on every layer, so the overflow lies where the top's cells stand dense, at the junction.
M7 carries about 1% of its tracks in every case.
Commit 2267f20 takes the second row, and the stage ran again from 05:17 to 05:43 (26 min).
It routed 1,373,692 um without overflow.
Its repair found 1,418 slew violations, resized 621 cells and added 1,172 buffers on 851 nets, and the slew split took six nets (top-21: 1,422, 606 and 1,175, one net).

Detailed routing
~~~~~~~~~~~~~~~~

The detailed route on 14 threads began at 05:43.

.. list-table:: detailed route, iterations against top-21
   :header-rows: 1

   * - Iteration
     - top-22
     - top-21
   * - 0
     - 28,400 violations, 23.5 min
     - 32,580 violations, 35.8 min
   * - 1
     - 4,260 violations, 32.2 min
     - 5,382 violations, 39.5 min
   * - 2
     - 3,287 violations, 22.2 min
     - 4,091 violations
   * - 3
     - 153 violations, 13.3 min
     - 139 violations
   * - 4 to 6
     - 1, 1 and 0 violations, about 5 min
     - 17, 2, 2 and 0 violations

The route took 1 h 39 min 45 s by the router's own count (18.6 h of processor time, 30.6 GB at the peak), against 2 h 7 min 58 s and 21.9 h in top-21, and ended at 1,224,067 um of wire (top-21: 1,216,458 um).
Nothing else ran beside it.
The first three iterations are the gain: 78 min against about 100 in top-21.

ECO
~~~

The extraction ahead of the ECO took 1 min.
The ECO's first report on it (the flow's figures, with its own derates and uncertainty)::

   eco before slow: setup WNS -87.2 ps TNS -288.5 ps, hold WNS -30.7 ps TNS -683.7 ps
   eco before fast: setup WNS 267.7 ps TNS 0.0 ps, hold WNS -50.1 ps TNS -28088.3 ps

Against top-21 (-60.1 ps setup, -62.5 ps hold at FF, TNS -49,045.6 ps) setup is 27 ps worse and hold 12 ps better.
On the same extraction report_check_types lists 16 pins over the slew limit, the worst _080586_/B1 at 335.9 ps against 320 ps, where top-21's route had none.
These pins were not traced to their nets.

Round 1 (from 07:28) put in the same port buffers and repeaters as top-21's (22 and 41), ten clock leaf buffers for slew, and six enable skew delays, and set again 18 assumed wires to moved clock pins once the extraction was read anew.
Its repair then ran on that state::

   eco edited slow: setup WNS -54.4 ps TNS -78.5 ps, hold WNS -102.6 ps TNS -18776.9 ps
   eco edited fast: setup WNS 267.7 ps TNS 0.0 ps, hold WNS -89.7 ps TNS -48925.7 ps
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0046] Found 3424 endpoints with hold violations.
   eco repaired slow: setup WNS 0.1 ps TNS 0.0 ps, hold WNS 34.6 ps TNS 0.0 ps
   eco repaired fast: setup WNS 267.7 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
   eco: 2298 new or resized cells, 4314 nets rerouted

The clock moves make hold at closest-hit registers of lanes 2 to 4 (ray 3) worse before the repair, which the hold repair then takes with about 2,200 delay cells.
These are figures on the placement estimate of the round's new nets; the second round reads them routed.
The round's route began at 07:35, with a CI run beside it from 07:48 to 08:02.
Its first iteration took 26.6 min and left 6,127 violations (top-21's round 1, which rerouted 115 nets: 1,398), and at 08:22 it was in its second iteration.
The chain goes on to round 2, finish, the top's sign-off, ``make flat`` and ``make targets``, which cannot end before the session does.
