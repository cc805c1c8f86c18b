Runs
====

Each row is one flow run of the commit named.
Timing is at SS with 5% derates unless the row says otherwise, in ps.
Hold is the worst of the corners loaded.
Area is standard cells with taps, without SRAMs or slices, in um2.
Records of the runs that decided something are in the files named.
slice-1, slice-2 and top-2 ran on the RTL of the commit named with flow scripts that were committed later, with changes, in 2bb07cd and 95debae.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - fma-1
     - d0be611
     - placement (one FMA)
     - +203
     - 0
     - not run
     - not run
     - not run
     - 827
     - fma.rst
   * - slice-1
     - d0be611
     - placement
     - +68.6
     - 0
     - -6.5 (before repair)
     - 0
     - not run
     - 5,258
     - slice-1.rst
   * - slice-2
     - d0be611
     - detailed route, SS only
     - +166.4
     - 0
     - -13.45
     - 0
     - 0
     - 5,560
     - slice-2.rst
   * - slice-3
     - 2bb07cd
     - detailed route, SS and FF
     - +174.7
     - 0
     - -14.6 (FF)
     - 0
     - 0
     - 5,967
     - slice-3.rst
   * - top-2
     - 11ff82a
     - global route, placeholder slice
     - +14.1
     - 0
     - +30.1
     - 0
     - not run
     - 7,898
     - top-2.rst
   * - top-4
     - 977e407
     - placement, placeholder slice
     - -17.2
     - -47.4
     - -6.1
     - not run
     - not run
     - 9,865
     - top-4.rst
   * - slice-4
     - 2bb07cd
     - detailed route, SS and FF
     - +18.5 (func)
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 5,967
     - slice-5.rst
   * - slice-5
     - abf0f1b
     - hold ECO on the routed slice
     - +18.5 (func)
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 5,990
     - slice-5.rst
   * - slice-6
     - abf0f1b
     - GDS, views and sign-off run
     - +22.1 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0 (36 of 176 windows)
     - 5,889
     - slice-6.rst
   * - top-9
     - abf0f1b
     - placement on the routed slice's views
     - -33.3
     - -124.1
     - -3.3
     - not run
     - not run
     - 9,717
     - top-9.rst
   * - slice-7
     - 1e30f9e
     - ECO, GDS, views and recorded sign-off run
     - +51.8 (sign-off)
     - 0
     - +2.1 (sign-off)
     - 0
     - 0
     - 5,892
     - slice-7.rst
   * - top-10
     - 87c3f12
     - clock tree, stopped in hold repair (RSZ-0060)
     - -464 (trees before repair)
     - not reached
     - -178 after 14,994 hold buffers
     - not run
     - not run
     - not reached
     - top-10.rst
   * - top-11
     - ce8b99e
     - global route, stopped at extra iteration 19 of 30
     - -144 (after the tree)
     - -731.6
     - -79
     - 3,755 (iteration 15)
     - not run
     - not reached
     - top-11.rst
   * - top-12
     - 69fd2f7
     - detailed route, 0 violations (no finish or GDS yet)
     - -145 (flat, global route)
     - -3,091
     - -166 (flat, FF)
     - 0
     - 0 (router)
     - 11,963
     - top-12.rst
   * - top-12 sign-off
     - 34ac16b
     - GDS streamed alone, sign-off without drc: 13 checks passed, 12 failed
     - -132.9 (sign-off)
     - -1,778
     - -145 (sign-off, TT)
     - 0
     - not run
     - 11,609
     - top-12.rst
   * - slice-8
     - 454cda1
     - frozen outline, ECO, GDS, views, sign-off: every check but record passed
     - +74.8 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0 (41 of 204 windows, deck)
     - 5,890
     - slice-8.rst
   * - top-13
     - e4cc33f
     - frozen outline, route 0 violations, finish and GDS without ECO, partial sign-off
     - -292.0 (sign-off)
     - -3,419
     - -117.3 (sign-off, FF)
     - 0
     - 0 (router); deck not run
     - not reached
     - top-13.rst
   * - top-13 ECO
     - b26b03e
     - one ECO round on top-13's routed database, route 0 violations, GDS, sign-off without drc and faults
     - -246.5 (sign-off)
     - -2,312
     - -32.1 (sign-off, FF)
     - 0
     - 0 (router); deck not run
     - 11,555
     - top-13.rst
   * - top-13 ECO again
     - 7a52103
     - ECO stage again on top-13's routed database, route 0 violations, GDS, sign-off without faults and record
     - -147.9 (sign-off)
     - -8,183
     - -34.9 (sign-off, FF)
     - 0
     - 0 (router); deck: 1,177 M6.W.2 and 689 M7.W.2 in the grid's via stacks (570 of 2,847 windows)
     - 11,547
     - top-13.rst
   * - slice-9
     - 6d9c9f3
     - rebudgeted port set, route 0 violations, ECO four times (the third stopped), GDS, views; not signed off
     - +1.1
     - 0
     - -10.4 (FF, SRAM address pins)
     - 0
     - 0 (router)
     - not measured
     - slice-9.rst
   * - top-14
     - 88fb3c2
     - capped grid, calibrated estimate; route 0 violations (before ECO -108.0 extracted); ECO stopped in its detailed route; finished without the ECO for the grid's checks
     - -108.0 (before ECO)
     - -2,945
     - -36.1 (FF, before ECO)
     - 0
     - 0 (router); deck started
     - not measured
     - top-14.rst
   * - slice-10
     - 472babd
     - slice-9's stages again through make, ECO in two rounds, GDS, views; SIGNOFF PASS
     - +54.0 (sign-off)
     - 0
     - +3.0 (FF, sign-off)
     - 0
     - 0 (router); deck 3 of 3 items
     - 5,948
     - slice-10.rst
   * - top-15
     - a845f1c
     - built through make against slice-10's views; route 0 violations (before ECO -106.3 extracted); ECO in two rounds, routed after three DRT-1231 stops in round 2; finished; full sign-off: FAIL on drc (pending row left empty) and faults, open size, slack, electrical (44 slew pins)
     - -19.6 (sign-off)
     - -21
     - +0.8 (FF, sign-off)
     - 0
     - 0 (router); deck 0 on 570 windows
     - 11,570
     - top-15.rst
   * - top-15, round 3
     - a1d809b
     - top-15's ECO stage with its third round (slice clock trim, repair on round 2's extraction), one DRT-1231 stop; finished; full sign-off: 27 checks pass, slack and drc among them; FAIL on faults (the clock-pin check fails at FF on the clean layout), open size and electrical (36 slew pins)
     - +2.2 (sign-off)
     - 0
     - +0.8 (FF, sign-off)
     - 0
     - 0 (router); deck 0 on 570 windows
     - 11,580
     - top-15.rst
   * - slice-11
     - 0f99421
     - release build from a clean checkout; the layout of slice-10; full sign-off SIGNOFF PASS with the die-area goal
     - +54.0 (sign-off)
     - 0
     - +3.0 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 5,948
     - top-16.rst
   * - top-16
     - 038596f
     - release build: slice clock distribution, global route without overflow, 24 slew pins left on its parasitics; stopped before detailed routing
     - +3.3 (after the tree)
     - not run
     - not run
     - 0
     - not run
     - not run
     - top-16.rst
   * - top-16
     - b04a35e
     - release build from its clock tree: feed repeaters, global route without overflow (10 slew pins), detailed route 0 violations in 2 h 10 min; the extraction left the slice clock distribution's nets without parasitics (nets named like their buffers), so the ECO was stopped in its first round
     - -71.7 (extraction, clock nets unannotated)
     - -155.6 ps
     - -138.0 (SS, same extraction)
     - 0
     - 0 (router)
     - not read
     - top-16.rst
   * - top-16
     - 4945870
     - release build from its floorplan: corrected slice views, renamed distribution nets; clock tree (5,111 hold buffers, slice pins -2.0 to +1.3 ps SS and +17.5 to +20.8 ps FF on the estimate), global route without overflow, 25 slew pins left on its parasitics; detailed route 0 violations in 1 h 44 min (slice pins -22.1 to +0.5 ps SS and +4.8 to +19.4 ps FF extracted, PASS); ECO round 1 routed (one stop on a pin met the checkpoint), round 2 repaired, not routed
     - -81.9 (routed, extracted); -33.0 after ECO round 1 (extracted)
     - -1,625.4 ps; -1,031.1 ps after round 1
     - -111.1 (FF, routed); -109.0 (SS) after round 1
     - 0
     - 0 (router, route and ECO round 1)
     - not read
     - top-16.rst
   * - slice-12
     - f068cf2
     - release build again from an empty build folder; the layout of slice-10, every sign-off figure of slice-11; full sign-off SIGNOFF PASS with the die-area goal
     - +54.0 (sign-off)
     - 0
     - +3.0 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 5,948
     - top-17.rst
   * - top-17
     - f068cf2
     - release build again from an empty build folder: repeats top-16 at 4945870 through its detailed route (0 violations, 1,204,571 um, 1 h 58 min) and the ECO's first repair; the ECO's later-round script with the clock buffers run as probes on its databases; ECO route of round 1 under way at the end of the session
     - -81.9 (routed, extracted, the probe's report)
     - -1,625.4 ps
     - -111.1 (FF, routed)
     - 0
     - 0 (router)
     - not read
     - top-17.rst
   * - slice-13
     - 576132e
     - release build from synthesis with the shared leading zero count, result select and chain linking (new netlist, 34,994 cells), stages on 14 threads in 1 h 55 min; full sign-off SIGNOFF PASS (with --record, which renewed runs/signoff.csv) with the die-area goal
     - +34.4 (sign-off)
     - 0
     - +6.7 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 5,732
     - top-18.rst
   * - top-18
     - 576132e
     - release build from synthesis against slice-13's views: clock tree (4,832 hold buffers, slice pins -12.9 to -8.9 ps SS and +16.5 to +19.9 ps FF on the estimate), global route without overflow (32 slew pins left on its parasitics); detailed route cut off by the end of the session in its second iteration (33,437 violations after the first)
     - not read
     - not read
     - not read
     - 0 (global route)
     - not read
     - not read
     - top-18.rst
   * - slice-14
     - 504d3b8 (slice inputs of 576132e)
     - release build again from an empty folder on another machine: stages on 14 threads in 1 h 4 min, every figure that of slice-13; full sign-off SIGNOFF PASS, plain and with --release
     - +34.4 (sign-off)
     - 0
     - +6.7 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 5,732
     - top-19.rst
   * - top-19
     - 4249612
     - release build against slice-14's views: clock tree as top-18's; global route without overflow, and no pin over the slew limit on its parasitics after the repair's slew split (five nets, top-18: 32 pins); detailed route to 0 violations in 1 h 56 min (1,214,423 um); slice clock pins pass on its extraction (SS -33.7 to +7.6 ps, FF -5.4 to +23.9 ps); ECO under way
     - -53.7 (routed, extracted, the ECO's first report)
     - -5,019.8
     - -57.2 (FF, routed)
     - 0 (global route)
     - 0 (router)
     - not read
     - top-19.rst
   * - slice-15
     - 5a0d5da
     - the slice with count framing from an empty folder: stages on 14 threads in 2 h 1 min, ECO in two rounds (372 cells in round 2); full sign-off passes every layout check, fails only record on its first run (wire length +2.5%); SIGNOFF PASS with --record, and with --release at 15c79f0
     - +25.5 (sign-off)
     - 0
     - +9.3 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 5,827
     - slice-15.rst
   * - top-20
     - 5a0d5da
     - against slice-15's views: 176 hold buffers at the clock tree; global route without overflow (1,363,755 um), one net split for slew after the repair; detailed route at 32,580, 5,382 and then about 4,100 violations in its first three iterations (top-19: 33,682, 5,829, 4,614), under way
     - not read
     - not read
     - not read
     - 0 (global route)
     - not run
     - not read
     - top-20.rst
   * - slice-16
     - 371f7ce
     - the release build again from an empty folder: stages on 14 threads in 1 h 18 min, ECO in two rounds (372 cells in round 2), every figure as slice-15's; SIGNOFF PASS with 29 checks
     - +25.5 (sign-off)
     - 0
     - +9.3 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 5,827
     - top-21.rst
   * - top-21
     - 371f7ce
     - against slice-16's views, through global routing as top-20; detailed route to 0 violations in 2 h 8 min (1,216,458 um); before the ECO no pin over the slew or capacitance limit on the extraction, slice clock pins pass (SS -30.9 to +9.5 ps, FF -7.4 to +21.3 ps), SLVT 4.2% at the top and 4.0% in the unit, flat timing fails (func SS setup -0.081 ns, hold -0.053 ns); ECO under way
     - -60.1 (routed, extracted, the ECO's first report)
     - -206.3
     - -62.5 (FF, routed)
     - 0 (global route)
     - 0 (router)
     - not read
     - top-21.rst
   * - slice-17
     - b33f229
     - the release build again from an empty folder: stages on 14 threads in 1 h 2 min, every figure as slice-15's and slice-16's; SIGNOFF PASS with 29 checks
     - +25.5 (sign-off)
     - 0
     - +9.3 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 5,827
     - top-22.rst
   * - top-22
     - 2267f20
     - against slice-17's views, global route holding back 40% of M2, 30% of M3 and 20% above (1,373,692 um); detailed route to 0 violations in 1 h 40 min (1,224,067 um); ECO in two rounds, round 1 repaired and in its route
     - -87.2 (routed, extracted, the ECO's first report)
     - -288.5
     - -50.1 (FF, routed)
     - 0 (global route)
     - 0 (router)
     - not read
     - top-22.rst
   * - slice-18
     - b1e9581
     - the release build again from an empty folder: stages on 14 threads in 66 min, every figure as slice-15's to slice-17's; SIGNOFF PASS with 29 checks
     - +25.5 (sign-off)
     - 0
     - +9.3 (FF, sign-off)
     - 0
     - 0 (router and deck)
     - 5,827
     - top-23.rst
   * - top-23
     - 0bbdac7
     - against slice-18's views; port buffers and clock moves in the clock tree stage; global routing stage with a setup repair (1,381,623 um after 17 extra iterations); detailed route 29,425, 4,586, 3,203, 86, 9, 7 and 7 violations in its first seven iterations (1,228,694 um), in its eighth at the end of the session; ECO and sign-off not reached
     - +0.1 (global route, after its setup repair)
     - 0
     - -51.9 (FF, global route, before any hold repair there)
     - 0 (global route)
     - not read (route in progress)
     - not read
     - top-23.rst

The bench and mutant runs that decided something are in bench-batch16.rst and mutants-slice.rst, and the synthesis at each FMA_UNITS in sizing.rst.
