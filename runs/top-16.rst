Run top-16 and slice-11: the release build
==========================================

The release build is `make` from a clean checkout into an empty build folder, with the thread counts pinned in the Makefile (8 for the slice, 12 for the top, 14 for the top's detailed routing and ECO).
It began at commit 4fc726a and took each later commit as it landed, between stages, so that every stage ran on the content its stamp names.

Slice-11
--------

The slice stages (synthesis to finish and the three views) ran at 4fc726a to 0f99421 in 1 h 46 min, the ECO stage included.
Its layout is the layout of run slice-10: the netlist, extraction and GDS differ only in the source path inside some net names, and the three Liberty views are byte for byte the same.
``signoff run signoff/rtu_slice.toml`` on it::

   PASS  slack        36 of 36 items passed, 97 s
   PASS  electrical   13 of 13 items passed, 96 s
   PASS  drc          3 of 3 items passed, 338 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: synth_cells=35979 die_area_um2=18431 core_area_um2=17839 cell_area_um2=5947.8
            wire_length_um=2.53e+05 power_mw=30.05 period_ns=1.176 setup_slack_ns=0.053972
            hold_slack_ns=0.002951 timed_endpoints=23964
   SIGNOFF PASS rtu_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check reads N/A there, since the clean checkout stands where the specification's lock folder is not beside it.
The die area goal (18,431 um2) passes.

``make signoff-slice`` ran again in the clean checkout at 33190fd, whose slice stages are those of 4945870 (the slice's views written one corner a session with the corrected writer, the databases unchanged), on 25 December 2026 in 19 min beside the top's ECO route (the faults check rebuilds planted faults)::

   PASS  electrical   13 of 13 items passed, 174 s
   PASS  slack        36 of 36 items passed, 180 s
   PASS  drc          3 of 3 items passed, 607 s
   PASS  faults       5 of 5 items passed, 517 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_slice_results_per_kcycle=83.3 synth_cells=35979 die_area_um2=18431 core_area_um2=17839
            cell_area_um2=5947.8 wire_length_um=2.53e+05 power_mw=30.05 period_ns=1.176
            setup_slack_ns=0.053972 hold_slack_ns=0.002951 timed_endpoints=23964 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rtu_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock check passes here, since the specification's lock folder now stands beside the clean checkout.

Slice clock distribution
------------------------

The top's clock tree stage now builds the slice clock distribution first (flow/rufiji_rtu/slice_clock_tree.tcl), takes the slice pins off the clock net, lets the tree builder build the tree of the top's 11,785 registers, and then joins the distribution to that tree (flow/rufiji_rtu/slice_clock_tap.tcl).
The structure is described in Rufiji-RTU specification, section Power and clock.
Its stage log on top-16's placement, at commit 038596f::

   slice clock: columns at 56.172 um, pitch 122.688 um, junction 362.892 194.805 um
   slice clock: distribution delay 250.7 ps (slow, late) and 137.4 ps (fast, early)
   slice clock: tap clk predicted 34.4 ps, joined 121.4 ps
   slice clock: root joined to clk, worst offset 121.4 ps
   slice clock: 8 delay buffers ahead of the top registers' tree, worst offset 26.6 ps

Every later tap on the tree was later still, so the root joins the clock port's net, and the top's tree is delayed behind it by eight BUFx12f.
scripts/check_clock_pins.tcl on the clock tree stage's database (placement estimate, clock wires at the mean of M4 to M7)::

   top registers on clk: 11785, insertion delay (mean arrival) 638.2 ps, skew 136.4 ps      (SS)
   instance     pin_ps insertion_ps internal_ps  offset_ps  verdict
   u_slice0      366.9        264.9      631.8       -6.5  within
   u_slice2      363.5        264.9      628.4       -9.9  within
   u_slice5      363.2        264.9      628.1      -10.1  within
   u_slice7      364.5        264.9      629.4       -8.9  within
   PASS clock_pins: slow: every slice within 58.8 ps of the top's mean clock arrival

   top registers on clk: 11785, insertion delay (mean arrival) 409.0 ps, skew 106.7 ps      (FF)
   u_slice0      248.2        183.8      432.0       23.0  within
   u_slice5      244.7        183.8      428.4       19.5  within
   PASS clock_pins: fast: every slice within 58.8 ps of the top's mean clock arrival

.. list-table:: Slice clock pins against the top registers' mean, ps
   :header-rows: 1

   * - Run, database
     - SS
     - FF
   * - top-15, clock tree stage, placement estimate
     - slices 5 to 7 at -9.8, -4.7 and -34.6 (the others not recorded)
     - not recorded
   * - top-15, before the ECO, extraction
     - up to +107.8 (slices 5 to 7)
     - over +100 (slices 5 to 7)
   * - top-15, final, extraction
     - -34.3 to +35.0
     - -5.4 to +80.1
   * - top-16, clock tree stage, placement estimate
     - -10.1 to -6.4
     - +19.5 to +23.0
   * - top-16, extraction at b04a35e
     - not read: the extraction left the distribution's nets without parasitics (section First route)
     - not read
   * - top-16 at 4945870, clock tree stage, placement estimate
     - -2.0 to +1.3
     - +17.5 to +20.8
   * - top-16 at 4945870, route's extraction, before the ECO
     - -22.1 to +0.5
     - +4.8 to +19.4

The eight pins lie within 3.7 ps of each other at both corners.
The offset between the corners (about 30 ps) stays, because the slice path holds about 307 um of wire and the top's tree is mostly cells.
At 4945870 the route's extraction agrees with the estimate within 9.2 ps at SS on slices 0 to 5, and differs by up to 18.5 ps at FF and by about -15 ps at SS on slices 6 and 7 (section Route of the second build).
The post-route trim of top-15's third ECO round (slice_clock_trim.tcl) has left the flow, and the third ECO round runs the second round's repair again.

Clock layers
------------

With the clock nets held to M6 and M7 (commit a43ead9), the global route failed::

   M6             1248179        206470           16.54%             2 /  0 / 236
   Total         11446804       2341408           20.45%            19 / 13 / 358
   [ERROR GRT-0116] Global routing finished with congestion.

All 18 overflowing cells stood at the north-west corner of slice 5 (x 368 to 371 um, y 163 to 165 um), at the end of its pin edge next to the top column.
That run also carried a cut of every wire at 60 um in the repair after the clock tree (``RSZ-0038 Inserted 9535 buffers in 5018 nets``), and a global route of the same database with clock nets on M4 to M7 gave the same 358 overflows, so the cut, not the clock layers, crowded that corner.
Clock nets route on M4 to M7 again (commit 2d739e8), with the clock wire estimate at the mean of those four layers, and the cut left the flow (commit 038596f).

Slew
----

Top-15's 36 slew misses after its ECO sat on nets whose loads stood in one cluster 80 to 110 um from a large driver.
On the final extraction one of them reads::

     Cap   Slew  Delay   Time   Description
    40.9   12.7   27.8 1353.2 v wire33206/Y (BUFx16f_ASAP7_75t_L)
          413.7  137.6 1490.8 v _076262_/A2 (OAI22x1_ASAP7_75t_L)

with 31.2 fF of wire on eight loads 78 um away, about 44 ohm/um, the resistance of the lower layers, against the 32 ohm/um of the estimate.
The cut at 60 um (above) was dropped for its buffer count.
The repair after global routing now takes a slew margin of 40% in place of 20%, since the worst of these read 1.63 times its global-route slew once extracted.
Whether that clears the misses is open until top-16 is routed.
Top-16's global route, with that repair, at commit 038596f, routed without overflow::

   M6             1248179        285117           22.84%             0 /  0 /  0
   Total         11446782       2103542           18.38%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1356304 um

The repair found 1,449 slew violations on the global route's parasitics, resized 627 cells and added 1,083 buffers, and 24 pins were left over the limit, the worst of them eight OAI22 inputs on one net, and the root of the slice clock distribution, which the clock port feeds over about 240 um of wire::

   _073270_/A2                           320.00  373.53  -53.53 (VIOLATED)
   _079276_/A2                           320.00  373.40  -53.40 (VIOLATED)
   slice_clock_root/A                    320.00  335.20  -15.20 (VIOLATED)

Feed of the distribution's root
-------------------------------

The root's input, on the clock port's net, had 335 ps of slew on the global route, with about 240 um of wire from the port.
The tap now gets a repeater (BUFx12f) every 60 um along the column and the spine up to the root, and the top's tree is delayed behind the tap after that.
On the same placement, at the clock tree stage (run in a folder of its own, not part of the release build)::

   slice clock: root joined to clk, worst offset 120.6 ps
   slice clock: 4 repeaters from the tap to the root, worst offset 179.8 ps
   slice clock: 12 delay buffers ahead of the top registers' tree, worst offset 18.6 ps
   slice clock: u_slice0 offset -13.3 ps slow, 18.6 ps fast
   slice clock: u_slice5 offset -17.1 ps slow, 15.4 ps fast

The offsets now span -17.1 to -13.2 ps at SS and +15.4 to +18.6 ps at FF, and the corners differ by about 32 ps where they differed by 38.
Its global route had no overflow, the root was no longer over the slew limit, and 10 pins were left over it, the worst at 329.8 ps (eight OAI22 inputs of one net and two more).
A buffer at the centroid of each such load cluster, inserted right after the repair, found no violator at that point, because the pins go over the limit only once the changed nets are legalized and routed again, so it was not kept.

Hold at the slice outputs
-------------------------

The slice's Liberty view gives each output one arc, from its latest path, which the level above also takes for the early side, so the slice's outputs reach the top up to 12.8 ps earlier in its netlist than in its FF view (runs/views-check.rst).
The top's hold repairs after the clock tree and in the ECO now time the slice arcs with an early derate of 0.89 in place of 0.95, about 12 ps at FF, and set it back afterwards.
It ran in the clock tree stage at b04a35e (1,471 hold buffers, against 1,467 without it at 038596f); no routed top has been judged with it yet.
With the corrected views (section Views of the slice) the margin now stands for the early side at SS.

First route and the extraction of the distribution's nets
---------------------------------------------------------

At commit b04a35e (the root's feed repeaters and the hold derate), the top went on from its clock tree.
The clock tree stage (13 min) gave::

   slice clock: root joined to clk, worst offset 120.6 ps
   slice clock: 4 repeaters from the tap to the root, worst offset 179.8 ps
   slice clock: 12 delay buffers ahead of the top registers' tree, worst offset 18.6 ps
   slice clock: u_slice5 offset -17.1 ps slow, 15.4 ps fast
   [INFO RSZ-0032] Inserted 1471 hold buffers.

Global routing (26 min) had no overflow (1,354,844 um), and its repair left 10 pins over the slew limit, the worst _077088_/A2 at 329.8 ps.
Detailed routing (2 h 10 min on 14 threads, 31.4 GB at the peak) went 31,651, 5,531, 4,270, 167, 4 and 0 violations, 1,210,264 um.

The first ECO round then read the extraction of the routed database and reported hold at -138.0 ps (SS) and -124.0 ps (FF), TNS -86.4 ns and -122.8 ns, at the result FIFO registers fed by slices 5 and 6.
The extraction's reader had warned 1,001 times::

   [WARNING STA-1652] .../5_3_fillcell.spef line 489754, pin slice_clock_west_3:63 not found.

and scripts/check_clock_pins.tcl, run on the same database and extraction, failed at both corners::

   FAIL clock_pins: .../5_3_fillcell.spef leaves 28 clock net drivers unannotated, first slice_clock_east_1/Y

The distribution's nets had the names of the buffers that drive them (a net slice_clock_west_3 driven by the instance slice_clock_west_3).
A SPEF node of such a net (slice_clock_west_3:63) reads as a pin of the instance, so the reader dropped those nets' parasitics, the slice pins' clock came out early by the whole wire delay of the distribution, and the slices' outputs reached the FIFOs too early for hold.
The estimates before routing do not go through a SPEF file, so the clock tree stage's figures were not affected.
The ECO was stopped in its first round, before any hold repair, since its repairs would have followed the missing wires.
Commit 4945870 names each net after its driver with ``_out`` (the root's input ``slice_clock_root_in``), and the clock tree stage now fails if any net of the block carries an instance's name.
The top is rebuilt from its floorplan, since the same commit changes the slice's views (see Views below) and the ECO stage's script changed the slice's stamps.

Views of the slice
------------------

Commit 4945870 writes the slice's views through flow/scripts/view_timing.tcl, the correction of runs/views-check.rst (section Proposed change to the views): setup and hold at the inputs from the derated netlist, and each output table moved to the netlist's arrival at the constraints' load, the latest path in the slow view and the earliest in the typical and fast views.
The slice's ECO stage ran again, since its script (flow/scripts/eco_run.tcl) had changed, and wrote a database (5_4_eco.odb, 6_final.odb) and netlist equal byte for byte to those of slice-11; the GDS and SPEF carry the date of writing, and their contents were not compared further.
The LEF abstract is unchanged; 1,600 lines of each Liberty view changed.
scripts/check_views.tcl on the new views against the slice's netlist and extraction (run by hand with the stage's files, not through ``make views-check``)::

   rtu_slice at slow, view rtu_slice_slow: rtu_slice_slow.lib against 6_final.v and 6_final.spef
   group        check       paths  worst port       edge      view   netlist difference
   qw_credit    output max      2  qw_credit        rise    500.89    500.89     0.00
   qw_credit    output min      2  qw_credit        fall    441.45    413.80    27.66  optimistic
   qw_data      setup         642  qw_data[103]     rise    -57.64    -57.64     0.00
   qw_data      hold          642  qw_data[107]     rise    131.66    131.66     0.00
   res_valid    output min      2  res_valid        fall    357.49    335.35    22.14  optimistic
   VIEWS FAIL rtu_slice slow: 284 faults among 1884 port paths

   rtu_slice at fast, view rtu_slice_fast: rtu_slice_fast.lib against 6_final.v and 6_final.spef
   qw_credit    output max      2  qw_credit        fall    303.35    322.01   -18.66  optimistic
   qw_credit    output min      2  qw_credit        fall    274.46    274.46     0.00
   qw_valid     hold            2  qw_valid         rise     81.96     81.96     0.00
   res_valid    output max      2  res_valid        rise    231.76    246.22   -14.47  optimistic
   VIEWS FAIL rtu_slice fast: 284 faults among 1884 port paths

Every setup and hold figure agrees to 0.00 ps at SS, TT and FF, and so does each output on the side that its view serves.
The 284 faults at each corner are the other side of the outputs (qw_credit, res_valid, res_data, scan_out): the early side at SS, up to 27.7 ps late, and the late side at TT and FF, up to 23.6 and 18.7 ps early.
The top's hold repairs keep the 6% early derate on the slice arcs, which covers the SS side (about 6% of those arcs) and gives about 14 ps more than needed at FF; setup at TT and FF keeps over 160 ps of margin in every earlier run.

Second build from the floorplan (4945870)
-----------------------------------------

With the corrected slice views and the renamed nets, the top ran floorplan, placement, clock tree and global routing again (04:04 to 04:53).
The clock tree stage passed its net-name check and gave::

   slice clock: distribution delay 270.3 ps (slow, late) and 150.6 ps (fast, early)
   slice clock: tap clk predicted 79.7 ps, joined 193.2 ps
   slice clock: root joined to clk, worst offset 193.2 ps
   slice clock: 4 repeaters from the tap to the root, worst offset 252.2 ps
   slice clock: 16 delay buffers ahead of the top registers' tree, worst offset 24.6 ps
   [INFO RSZ-0046] Found 7781 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5111 hold buffers.

The delay buffers reached their limit of 16, where b04a35e's placement took 12.
scripts/check_clock_pins.tcl on the stage's database (placement estimate, after the hold repair)::

   top registers on clk: 11785, insertion delay (mean arrival) 639.6 ps, skew 123.4 ps      (SS)
   u_slice2      372.7        264.9      637.6       -2.0  within
   u_slice3      376.0        264.9      640.9        1.3  within
   PASS clock_pins: slow: every slice within 58.8 ps of the top's mean clock arrival
   top registers on clk: 11785, insertion delay (mean arrival) 402.2 ps, skew 99.3 ps       (FF)
   u_slice2      235.9        183.8      419.6       17.5  within
   u_slice3      239.1        183.8      422.9       20.8  within
   PASS clock_pins: fast: every slice within 58.8 ps of the top's mean clock arrival

The hold repair took 5,111 buffers, against 1,471 at b04a35e, from a worst of -71.1 ps (TNS -60.3 ns) at g_slice[2].u_result_fifo.g_entry[1].data_q[103].
Of the 6,641 cells named hold* in the database, 2,534 drive only result FIFO registers, the loads of the slice outputs res_data and res_valid, where the fast view's arcs now come from the earliest path, about 12 ps earlier than before, and the 6% margin comes on top (about 14 ps at FF, which is more than the view now needs).
Global routing had no overflow (1,353,407 um, 0 / 0 / 0 on every layer); its repair found 1,540 slew violations, resized 643 cells and added 1,235 buffers, and 25 pins stayed over the limit on the global route's parasitics, the worst OAI22 inputs on single nets::

   _074758_/A2                           320.00  371.48  -51.48 (VIOLATED)
   _077206_/B1                           320.00  371.42  -51.42 (VIOLATED)
   _079531_/B1                           320.00  333.14  -13.14 (VIOLATED)

The build was stopped after global routing, at the end of the session's time, so the top goes on from its detailed routing.

Route of the second build (4945870)
-----------------------------------

The next session went on from the global route in the same build folder, at commit 04daee3 (documents only since 4945870, so every stamp up to the global route was current).
Detailed routing on 14 threads went 33,346, 5,631, 4,329, 186, 21, 3 and 0 violations, 1,204,571 um of wire, in 1 h 43 min (05:31 to 07:14, 32.7 GB at the peak).
The stage was stopped once its stamp was written, so that the ECO stage ran with the slew repeaters of commit 45bfad6, and went on from the extraction.

scripts/check_clock_pins.tcl on the route's database and extraction (5_3_fillcell.odb and .spef, before the ECO) gave no unannotated clock net and no STA-1652 warning::

   top registers on clk: 11785, insertion delay (mean arrival) 646.2 ps, skew 216.3 ps      (SS)
   u_slice6      359.9        264.9      624.8      -21.4  within
   u_slice7      359.3        264.9      624.2      -22.1  within
   PASS clock_pins: slow: every slice within 58.8 ps of the top's mean clock arrival
   top registers on clk: 11785, insertion delay (mean arrival) 420.7 ps, skew 177.4 ps      (FF)
   u_slice6      241.9        183.8      425.7        5.0  within
   u_slice7      241.7        183.8      425.5        4.8  within
   PASS clock_pins: fast: every slice within 58.8 ps of the top's mean clock arrival

.. list-table:: Slice clock pin arrival, clock tree stage's estimate against the route's extraction (before the ECO), ps
   :header-rows: 1

   * - Slice
     - SS estimate
     - SS extracted
     - SS difference
     - FF estimate
     - FF extracted
     - FF difference
   * - u_slice0
     - 375.9
     - 376.9
     - +1.0
     - 239.1
     - 253.3
     - +14.2
   * - u_slice1
     - 375.3
     - 380.6
     - +5.3
     - 238.6
     - 256.0
     - +17.4
   * - u_slice2
     - 372.7
     - 381.9
     - +9.2
     - 235.9
     - 254.4
     - +18.5
   * - u_slice3
     - 376.0
     - 377.0
     - +1.0
     - 239.1
     - 253.4
     - +14.3
   * - u_slice4
     - 375.5
     - 380.9
     - +5.4
     - 238.8
     - 256.3
     - +17.5
   * - u_slice5
     - 372.8
     - 373.6
     - +0.8
     - 236.0
     - 251.6
     - +15.6
   * - u_slice6
     - 374.7
     - 359.9
     - -14.8
     - 238.1
     - 241.9
     - +3.8
   * - u_slice7
     - 374.0
     - 359.3
     - -14.7
     - 237.5
     - 241.7
     - +4.2

The estimate and the extraction agree within 9.2 ps at SS on slices 0 to 5, but not within a few ps everywhere: at FF every pin is 3.8 to 18.5 ps later than estimated, and slices 6 and 7, the outer column east of the junction, are about 15 ps earlier than the others at both corners.
The offsets against the top registers' mean stay within the limit (SS -22.1 to +0.5 ps, FF +4.8 to +19.4 ps), since the top's tree moved too: its mean arrival rose by 6.6 ps (SS) and 18.5 ps (FF), and its skew from 123.4 to 216.3 ps (SS) and from 99.3 to 177.4 ps (FF), between u_packer.p1_data_q[173] (earliest) and u_packer.qw_valid_q[7] (latest).
The distribution's routed wires, read from the route's database by layer, run mostly on M4: the east spine (slice_clock_east_1_out to east_3_out, 247 um) lies on M4 alone, the six branch nets on M4 (60 to 62 um each, one 11 um) and M5 (40 um each), the root's net on M6 (97 of 150 um), and none on M7.
The estimate takes the mean of M4 to M7 for clock wires, so it is low on wire resistance, which fits the later arrivals at FF, where wire is a larger share of the delay.
Why slices 6 and 7 came out earlier than the others was not traced: their branch nets have the same lengths and layers as slice 5's.
The final check is on the finish stage's extraction, after the ECO's clock changes.

The ECO stage's first round read the routed top at::

   eco before slow: setup WNS -81.9 ps TNS -1625.4 ps, hold WNS -95.4 ps TNS -11143.8 ps
   eco before fast: setup WNS 213.7 ps TNS 0.0 ps, hold WNS -111.1 ps TNS -39615.4 ps

with 51 pins over the slew limit, the worst _081457_/A2 at 421.8 ps (OAI22 inputs, the nets of section Slew).
The first round added 22 port buffers and 44 repeaters on the scan gates' port wires, moved the clock pins of six result FIFO clock gates (slices 5 to 7) earlier, put 7 clock slew buffers on leaf nets, and delayed the clock pins of 9 clock gates whose enables missed (1 to 4 delay buffers each; the worst, u_closest_hit.g_lane[2].g_ray[2], from -82.6 to +9.9 ps of enable slack).

ECO of the second build
-----------------------

Round 1 (flow/rufiji_rtu/eco.tcl) changed 94 cells and 136 nets in 2 minutes (07:15 to 07:17).
Its route then ran in three sessions:

- from the global route of the round: 1,523 and 785 violations, then the checkpoint after the
  second iteration (07:17 to 08:00, 43 min);
- from the checkpoint: iterations 0 and 1 again at 785 violations each (the router counts its
  iterations from 0 in a new session, and its first iterations did not reduce them), then a stop
  in the next iteration on a pin without access point::

     [ERROR DRT-1231] Pin g_slice\[3\].u_result_fifo.valid_q\[0\]$_SDFF_PP0_/SI does not have access point

  (08:00 to 08:52, 52 min);
- the access step moved that flop to another site (08:52, under a minute), and the route went on
  from the checkpoint: 820, 785, 785, 25, 7, 7 and 0 violations (08:52 to 10:25, 1 h 33 min).

This is the first stop on a pin that met the route checkpoint on a real run, and the stage finished the round unattended.
The round's route took 3 h 8 min in all, and about 1 h 50 min of it went to iterations on the checkpoint that made no progress: in the second session iterations 0 and 1 (42 min) and the start of iteration 2 up to the stop, in the third iterations 0 to 2 (820, 785 and 785 violations, 59 min).
The 785 violations were mostly spacing on M1 (311) and M2 (437).
On the checkpoint the router begins again at its first iteration's settings, and the violations fell only from the fourth iteration of a session on (25, 7, 7 and 0, in 29 min, partly beside a CI run).
A resume at the later iterations' settings would save most of that time; the route step is shared
with the slice (flow/scripts/eco_route.tcl), so a change to it rebuilds the slice and, through its
views, the top, and it was not made in this build.

After the round, on its own extraction::

   eco after slow: setup WNS -33.0 ps TNS -1031.1 ps, hold WNS -109.0 ps TNS -17012.9 ps
   eco after fast: setup WNS 220.8 ps TNS 0.0 ps, hold WNS -83.6 ps TNS -29993.2 ps

Round 2 (flow/rufiji_rtu/eco_repair.tcl, with the slew repeaters) repaired in 6 minutes (10:28 to
10:35), on round 1's extraction with placement estimates for the nets it changed::

   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0038] Inserted 7 buffers in 9 nets.
   [INFO RSZ-0094] Found 61 endpoints with setup violations.
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0046] Found 2716 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 285 hold buffers.
   eco: slew split leaves clknet_1_1_0_clk (CLOCK, 0 ports)
   eco: slew split net21155: 1 loads 117.4 um from place21156, repeaters slew_split_1
   eco repaired slow: setup WNS 1.2 ps TNS 0.0 ps, hold WNS 14.3 ps TNS 0.0 ps
   eco repaired fast: setup WNS 237.4 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
   eco: 1913 new or resized cells, 3649 nets rerouted

repair_design took the crossbar nets of section Slew this time (nine nets, seven buffers), and the
slew split added one repeater, on the net into place21155, 117 um from its driver. Four pins stay
over the limit on those parasitics, all on clock nets::

   clone_1_g_slice[6].u_result_fifo.g_entry[1].u_gate.u_icg/CLK  320.00  345.35  -25.35 (VIOLATED)
   clone_1_g_slice[6].u_result_fifo.g_entry[0].u_gate.u_icg/CLK  320.00  345.00  -25.00 (VIOLATED)
   clone_1_g_slice[7].u_result_fifo.g_entry[0].u_gate.u_icg_enable_delay_032047/A  320.00  330.56  -10.56 (VIOLATED)

Round 1's gate balance moved the clock pins of these result FIFO clock gates of slices 6 and 7 to
clknet_1_1_0_clk, a net high in the top's tree, to bring their registers earlier, and the wire from
that net to the gates and to their enable skew delay buffers is long. Round 1's clock slew fix
(flow/rufiji_rtu/gate_clock_balance.tcl) judged the clock pins on the old net's extraction, before
the new wires existed, and the enable skew delay buffers came after it; the later rounds leave
clock nets alone, so no round repairs these pins (a likely account from the logs; the moved pins'
slew in round 1 was not printed).
A fix has to come in a stage after the ECO stage: a change to the ECO's scripts changes its digest,
and the stage would begin again at round 1.

Round 2's route began at 10:35 and was stopped at once at the end of the session's time. The
stage's state is ``round 2 repaired``, so its next run with the same inputs begins at round 2's
route.

ECO route checkpoint
--------------------

Each route of the top's ECO stage now writes a checkpoint after its second iteration (5_4_eco_droute.odb), and the next session routes on from it (flow/scripts/eco_route.tcl, ECO_ROUTE_CHECKPOINT_ITER in the Makefile).
After a DRT-1231 stop past the checkpoint, the access step moves the named cell, takes the wires off its nets and routes them globally on the checkpoint, and the route goes on from there.
The router's continuation was run on the platform's gcd design: its route to the checkpoint ended at 9 violations, and the route from the checkpoint, in a new session, kept the existing wires and ended at 0.
The stage's sequence (checkpoint, stop, access step, route on, report) was run with a stand-in for openroad that writes the same files.
In top-15 the three stops of round 2 cost about four hours of its 4 h 56 min. The first real stop to meet the checkpoint came in round 1 of the second build's ECO (section ECO of the second build): the stage went on unattended, and the round's route took 3 h 8 min, about 1 h 50 min of it in iterations on the checkpoint without progress.

Since commit 49f8c04 the stage also keeps its state after each repair, checkpoint and round (5_4_eco_state.txt, with the stage's digest and the sha256 of the files that the state rests on), so that a run cut off by the end of a session goes on from its last step when the stage's inputs are the same.
tests/eco/run.sh runs the stage's script with a stand-in for openroad in eight cases (three rounds, a stop on a pin, a run cut off in a route and in a repair, other inputs, a changed file, an unreadable state, no digest); two mutants of the resume code fail it.
In the first route above, the real stage wrote its state after round 1's repair (``eco: state round 1 repaired``) before it was stopped. In the second build's ECO it wrote ``round 1 repaired``, ``round 1 checkpoint`` (twice) and ``round 1 done``; no real run has yet resumed from a saved state in a new run of the stage.

Stage times
-----------

.. list-table:: release build, top
   :header-rows: 1

   * - Stage
     - Threads
     - Time
   * - synthesis and floorplan
     - 12
     - 5 min (21:53 to 21:58, commit 2d739e8)
   * - placement
     - 12
     - 13 min
   * - clock tree
     - 12
     - 11 min (commit 038596f)
   * - global routing with its repair
     - 12
     - 26 min (the repair after it 18 min of that)

   * - clock tree
     - 12
     - 13 min (commit b04a35e)
   * - global routing with its repair
     - 12
     - 26 min
   * - detailed routing, fill
     - 14
     - 2 h 10 min (00:49 to 02:59, 31.4 GB at the peak)
   * - extraction ahead of the ECO
     - 1
     - 2 min

The release build was stopped after its global routing at commit 038596f, at the end of a session's time, went on from its clock tree at b04a35e, and was stopped again in the first ECO round (section First route and the extraction of the distribution's nets).
At commit 4945870 the slice's ECO, finish and views ran again (8 threads, 03:19 to 04:03), and the top began again from its floorplan:

.. list-table:: release build, top, commit 4945870
   :header-rows: 1

   * - Stage
     - Threads
     - Time
   * - floorplan
     - 12
     - 1 min (04:04)
   * - placement
     - 12
     - 11 min
   * - clock tree
     - 12
     - 11 min
   * - global routing with its repair
     - 12
     - 27 min (to 04:53)
   * - detailed routing, fill
     - 14
     - 1 h 44 min (05:31 to 07:14, next session, 32.7 GB at the peak)
   * - extraction ahead of the ECO
     - 12
     - 1 min
   * - ECO, round 1
     - 14
     - 3 h 13 min (07:15 to 10:28: repair 2 min, route 3 h 8 min in three sessions with one stop on a pin, report 3 min)
   * - ECO, round 2
     - 14
     - repair 6 min (10:28 to 10:35); the route stopped at once, at the end of the session's time

Rounds 2 and 3 of the ECO, the finish and the top's sign-off are still to run.
