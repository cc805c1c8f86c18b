Run top-18 and slice-13: the release build from synthesis with the shared floating-point and scan code
=====================================================================================================

The build folder of run top-17 did not survive another change of machine, and three commits changed the slice's inputs before the new build reached them:

- ea1b8dd: one leading zero count module (rtl/rtu_lzc.v) for the 32-bit count of rtu_fadd and the 32-bit and 128-bit counts of rtu_fma, and one chain linking procedure (flow/scripts/scan_chain.tcl) for the slice's and the top's scan stitch scripts;
- 53f489c: one result select module (rtl/rtu_fp_result.v) for both units;
- 576132e: the slice's stages on 14 threads in place of 8.

The release build began again from an empty build folder with ``make top-route`` in a clean checkout at 576132e on 25 December 2026 at 18:41.
The machine has 15 cores and 47 GB.

Proof of the RTL changes
------------------------

Each change was proved in Yosys before the build took it, in a scratch folder, from the files of the commit before it:

- the new count against the replaced code, as a combinational miter at 5 levels (32 bits) and at 7 levels (128 bits) with ``sat -verify -prove-asserts``: ``SAT proof finished - no model found: SUCCESS!`` at both widths; the same miter with one node's OR turned into an AND gives ``model found: FAIL!``;
- rtu_fadd of ea1b8dd against that of 4ac4f3c with equiv_make, equiv_simple -seq 2 and equiv_induct: 645 of 645 equivalence cells proven; rtu_fma the same way left 93 cells unproven (the 128-bit count, whose inner nets have other names), which the miter above covers;
- rtu_fadd and rtu_fma of 53f489c against those of ea1b8dd: 2,213 and 20,168 equivalence cells proven, none unproven.

The floating-point benches (tests/fp/run.sh) pass at each commit, and ``.ci/run`` passed on a clean clone at 53f489c.
The synthesized slice changes: 8,767.8 um2 of synthesis area at ea1b8dd against 8,872.5 um2 at 4ac4f3c, and 34,994 cells at 576132e against 35,979.

Slice-13
--------

.. list-table:: release build, slice, 14 threads
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis (after the top's, 18:41 to 18:44)
     - 3 min (to 18:47)
   * - floorplan
     - 1 min
   * - placement
     - 6 min
   * - clock tree (5,676 hold buffers)
     - 3 min
   * - global routing with its repair (908 hold buffers)
     - 9 min
   * - detailed routing, fill (12,431 violations at the first iteration, then 1,475, 1,114, 25, 3, 3 and 0)
     - 37 min (19:06 to 19:43; 7.1 h of processor time, 17.8 GB at the peak)
   * - extraction ahead of the ECO
     - under 1 min
   * - ECO, two rounds
     - 44 min (19:44 to 20:28; routes of 19 and 20 min)
   * - finish
     - 3 min
   * - views, SS, FF and TT
     - 8 min (to 20:39)

The slice took 1 h 55 min on 14 threads, where slice-12 took 1 h 19 min on 8 with the earlier netlist (runs/top-17.rst).
The detailed route alone took 37 min against 27, with about twice the processor time; which share of that comes from the new netlist and which from the thread count was not measured, since both changed together.

The ECO's own reports on its extractions::

   eco before slow: setup WNS 11.3 ps TNS 0.0 ps, hold WNS 19.3 ps TNS 0.0 ps
   eco before fast: setup WNS 168.1 ps TNS 0.0 ps, hold WNS 3.6 ps TNS 0.0 ps
   eco after slow: setup WNS 10.9 ps TNS 0.0 ps, hold WNS 18.7 ps TNS 0.0 ps       (round 1)
   eco after fast: setup WNS 167.8 ps TNS 0.0 ps, hold WNS -7.8 ps TNS -30.9 ps
   eco: 231 new or resized cells, 464 nets rerouted                                 (round 2)
   eco after slow: setup WNS 10.8 ps TNS 0.0 ps, hold WNS 23.3 ps TNS 0.0 ps
   eco after fast: setup WNS 167.7 ps TNS 0.0 ps, hold WNS 6.7 ps TNS 0.0 ps

These are the flow's figures with its own derates and uncertainty, not the sign-off's.

``make signoff-slice`` at 576132e (20:44 to 21:02, beside the top's placement) passed every check but record, whose figures in runs/signoff.csv were slice-12's::

   FAIL  record       12 of 15 items passed, 0 s
           fail cell_area_um2: 5731.8, recorded as 5947.8 (within 119)
           fail synth_cells: 34994, recorded as 35979 (within 720)
           fail wire_length_um: 2.4239e+05, recorded as 2.53e+05 (within 5.06e+03)
   SIGNOFF FAIL rtu_slice (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels

``signoff run signoff/rtu_slice.toml --record`` on the same layout (21:04 to 21:24, beside the top's clock tree) wrote the new figures to runs/signoff.csv::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       5 of 5 items passed
   PASS  goals        1 of 1 items passed
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_slice_results_per_kcycle=83.3 synth_cells=34994 die_area_um2=18431 core_area_um2=17839
            cell_area_um2=5731.8 wire_length_um=2.4239e+05 power_mw=29.83 period_ns=1.176
            setup_slack_ns=0.034436 hold_slack_ns=0.006736 timed_endpoints=23964 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rtu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

A plain ``signoff run signoff/rtu_slice.toml -j 3`` at 1c26867, with those figures committed (21:27 to 22:11, beside the top's global and detailed routing), then compared them::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS rtu_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The worst paths in the sign-off's reports:

.. list-table:: slice-13, sign-off (ns)
   :header-rows: 1

   * - Check
     - Mode, corner
     - Slack
     - Path
   * - setup
     - func, SS
     - +0.0344
     - u_tester.fma[0].u_fma.stage1_subtract to u_tester.fma[0].u_fma.stage2_magnitude[57]
   * - setup
     - func, TT and FF
     - +0.1657, +0.1964
     - qw_valid to write_data_q[210]
   * - hold
     - func and shift, FF
     - +0.0067
     - write_data_q[278] to the address of u_queue.u_ram.ram[2] (an estimate: it ends at an SRAM)
   * - hold
     - func and shift, SS
     - +0.0233
     - u_tester.chain[35].hold[4].register.data_q[1] to u_results.result_q[0][92]
   * - hold
     - func and shift, TT
     - +0.0143
     - u_tester.fma[1].u_fma.stage1_exp[6] to u_results.header_q[0][11]

Static IR drop (sign-off, ir): VDD 0.31%, VSS 0.38%, against the slice's 1%.
Power at TT from the slice testbench's stream activity: 29.83 mW (an estimate, since each SRAM counts at the figure that the sign-off's configuration gives it).
Setup margin fell from +54.0 ps (slice-12) to +34.4 ps, now on a path inside an FMA unit; hold rose from +3.0 to +6.7 ps.
The lock check reads N/A, since the clean checkout does not stand where the specification's lock folder is beside it.

The views check (scripts/check_views.tcl), run by hand on slice-13's three views against its final netlist and extraction (outside ``make views-check``, which needs the top's database), gives the pattern of slice-11's views:

.. list-table:: slice-13's views against the netlist, largest difference and figures over 5 ps (of 1,884 port paths a corner)
   :header-rows: 1

   * - View
     - setup, hold
     - output, late side
     - output, early side
   * - SS
     - 0.00 ps, none
     - 0.00 ps, none
     - 24.7 ps (qw_credit), 284
   * - TT
     - 0.00 ps, none
     - 20.4 ps, 284
     - 0.00 ps, none
   * - FF
     - 0.00 ps, none
     - 16.3 ps, 284
     - 0.00 ps, none

Each run ends in ``VIEWS FAIL rtu_slice CORNER: 284 faults among 1884 port paths``, on the side that a view with one arc per output does not serve (signoff/pending, row views_check).

Top-18
------

The top's synthesis does not read the changed units (they stand in the slice only), so its netlist is that of top-17; the slice's views and therefore the top's timing-driven stages differ.

.. list-table:: release build, top
   :header-rows: 1

   * - Stage
     - Threads
     - Time
   * - synthesis
     - 12
     - 3 min (18:41 to 18:44, ahead of the slice stages)
   * - floorplan
     - 12
     - 2 min (20:39 to 20:41)
   * - placement
     - 12
     - 21 min (to 21:02, beside the slice's sign-off)
   * - clock tree (4,832 hold buffers, against 5,111 in top-17)
     - 12
     - 19 min (to 21:21, the flow's step 18 min; beside the slice's sign-off run with --record)
   * - global routing with its repair
     - 12
     - 31 min (to 21:52; global route 5 min 37 s)
   * - detailed routing
     - 14
     - from 21:52: pin access 4 min; iteration 0 52 min (9.3 h of processor time, 28.5 GB at the peak) to 33,437 violations (top-17: 33,346); iteration 1 at 60% with 18,345 violations after 38 min (23:27); cut off by the end of the session

The scripted distribution of the slice clock pins, on the clock tree stage's estimate (flow/rufiji_rtu/slice_clock_tap.tcl)::

   slice clock: u_slice0 offset -8.9 ps slow, 19.8 ps fast
   slice clock: u_slice1 offset -9.6 ps slow, 19.3 ps fast
   slice clock: u_slice2 offset -12.4 ps slow, 16.8 ps fast
   slice clock: u_slice3 offset -8.9 ps slow, 19.9 ps fast
   slice clock: u_slice4 offset -9.4 ps slow, 19.5 ps fast
   slice clock: u_slice5 offset -12.9 ps slow, 16.5 ps fast
   slice clock: u_slice6 offset -10.9 ps slow, 18.3 ps fast
   slice clock: u_slice7 offset -11.5 ps slow, 17.7 ps fast

Global routing ended without overflow (18.4% of the resources used, 1,356,129 um).
The electrical repair after it found 1,414 slew violations, resized 627 cells and added 1,065 buffers on 841 nets, and 32 pins stayed over the limit on the global route's parasitics (top-17: 1,540, 643, 1,235 and 25).
The worst are the A2 inputs of eight OAI22 cells at 461 to 466 ps (_081792_/A2 at 465.9 ps, against 371.5 ps in top-17), then place20661/A at 375.5 ps and OAI22 B1 inputs at up to 367.8 ps: the load clusters of the electrical row in signoff/pending, which the ECO's later rounds split.

The detailed route ran beside the slice's second sign-off run, the views check and a CI run on a clean clone, each at a lower priority, so its iterations took longer than top-17's: there the whole route took 1 h 58 min.
It had not finished when the session's time for landing came, and the session's runs end with it, so the top's detailed route, its ECO and its sign-off are still to run at this commit; a later ``make top-route`` in a build folder that keeps this one's stages begins at the detailed route.
