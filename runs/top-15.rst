Top run top-15: the first top built through make
================================================

Run top-15 is the top built through ``make top-route`` and ``make top-eco`` in an empty work folder, against the views that ``make`` wrote from run slice-10 (runs/slice-10.rst), with the flow of a845f1c: the capped grid and the calibrated placement estimate of top-14, and the ECO in two rounds.
Synthesis, floorplan, placement, clock tree and global routing ran with 12 threads (TOP_CORES = 12), detailed routing and the ECO with 14.
Its stages before the ECO are those of top-14 (runs/top-14.rst) but for the slice views.

Placement to detailed routing
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - top-15
     - top-14 (slice-8 views)
   * - first placement
     - ``Design area 156876 um^2 56% utilization``, 11,785 flops on 52 clock nets
     - the same
   * - repair after the tree
     - 17 setup endpoints, final WNS +1.8 ps on the placement estimate; 10,928 hold endpoints, 2,586 hold buffers (``RSZ-0064``, 5.2 ps short of the 15 ps margin at u_regs.rdata_q[19] SI)
     - 65 setup endpoints; 9,688 hold endpoints, 2,162 hold buffers
   * - global routing
     - 0 overflow (M2 24.6%, M4 25.1% of resources), 1,358,042 um
     - 0 overflow
   * - detailed routing
     - 33,058, 5,395, 3,949, 102, ..., 7, 4, 0 violations; 1,210,803 um; 1 h 46 min on 14 threads (the first 12 minutes beside a CI run), 30.2 GB at the peak
     - 0 violations, 1,209,802 um, 85 min, 31.9 GB
   * - extracted, before the ECO, SS
     - setup -106.3 ps, TNS -995.0 ps; hold -5.6 ps
     - setup -108.0 ps, TNS -2,944.5 ps; hold -8.9 ps
   * - extracted, before the ECO, FF
     - setup +156.9 ps; hold -54.7 ps, TNS -3,551.6 ps
     - setup +147.6 ps; hold -36.1 ps, TNS -1,420.0 ps

Stage times (12 threads): floorplan 4 minutes, placement 13, clock tree 16, global routing 14.

ECO, first round
----------------

The first round (flow/rufiji_rtu/eco.tcl) placed 22 port buffers and 44 repeaters on the scan gates' port wires, moved the clock pins of six result FIFO gate clones of slices 5 to 7 to earlier taps (by 78 to 137 ps) (gate balance, mean arrival of the 11,785 top registers 825.7 ps), gave 8 leaves of closest-hit gated clocks a buffer of their own against clock slew, and delayed 21 of the 32 closest-hit gates by 1 to 5 buffers against their enables' setup misses (up to -107.3 ps before, in the extraction before the ECO), for example::

   enable skew: u_closest_hit.g_lane\[5\].g_ray\[2\].u_gate.u_icg enable -107.3 ps, paths out 564.6 ps: 5 delay buffers at its clock pin, now enable 8.7 ps
   eco: 129 new or resized cells, 173 nets rerouted

Its detailed route stopped 9 minutes in, in the 0th iteration at 71 violations, with the error that stopped top-14's ECO::

   [ERROR DRT-1231] Pin u_closest_hit.g_lane\[7\].g_ray\[0\].u_q\[14\]$_SDFF_PP0_/SE does not have access point

No cell that the round added stands within 1 um of that flop in its row or in the rows above and below (the database before detailed routing, read in openroad).
The access step (flow/scripts/eco_access.tcl) then ran in a session of its own: the legalizer put the flop back on its own site (``max displacement 0.0 u``), and its nets lost their wires and were routed globally again.
The route that followed, in a new session from that database, went past the point of the stop and was at 465 violations at 20% of its 0th iteration, the level of the first attempt, where top-14's retry in the same session had begun at 35,154 violations.
Its 0th iteration ended at 1,533 violations after 35 minutes, the 1st at 794, and the route was stopped there at the end of that session.

ECO, both rounds, in a new session
----------------------------------

``make top-eco TOP_CORES=12`` then ran the stage again from its start (round 1 from the routed database before the ECO), 14 threads.
Round 1 repeated its 129 cells and 173 nets, stopped on the same pin after 6 minutes, and the access step put the flop back on its site again; the route that followed went 1,533, 784, 5, 3, 3, 0 violations (54 minutes).
Its extraction::

   eco after slow: setup WNS -16.7 ps TNS -20.5 ps, hold WNS -99.3 ps TNS -29101.9 ps
   eco after fast: setup WNS 218.5 ps TNS 0.0 ps, hold WNS -76.4 ps TNS -42251.5 ps

The setup misses of the closest-hit enables were gone (-106.3 ps before), and the hold misses were on the data inputs of the registers behind the delayed gates, for example u_closest_hit.g_lane[4].g_ray[3].prim_q[25] D at -99.3 ps (SS), whose capture clock the round had delayed.
Round 2 (flow/rufiji_rtu/eco_repair.tcl) repaired on that extraction: 95 slew and 1 capacitance misses (27 buffers, 27 resized), 3 setup endpoints (2 buffers), 2,325 hold endpoints; 2,109 new or resized cells and 4,171 nets rerouted, ending its own view at setup +0.4 ps and hold +10.5 ps (SS) and +10.0 ps (FF).

Its route stopped on DRT-1231 three times, each on another pin, and each time the access step moved the cell and the route began again from the globally routed database:

.. list-table::
   :header-rows: 1

   * - attempt
     - stopped on
     - violations by iteration
   * - 1
     - u_closest_hit.g_lane[7].g_ray[0].u_q[14] SE, in the 0th iteration (the pin of round 1)
     - none
   * - 2
     - g_slice[2].u_result_fifo.g_entry[0].data_q[125] SE, at 60% of the 2nd iteration (cell moved 3.5 um)
     - 10,527, 940
   * - 3
     - u_closest_hit.g_lane[5].g_ray[2].t_q[4] D, in the 2nd iteration
     - 10,571, 929
   * - 4
     - completed (1 h 21 min)
     - 10,606, 935, 775, ..., 1, 1, 0

The second and third stops came an hour into their attempts, on pins that the router had had access to until then.
A probe on the database of the fourth attempt (pin_access alone in openroad, then every signal pin's preferred access points read from odb) found a preferred access point on each of 259,326 signal pins, so a check before the route would not have named the pins that later stopped it.
The stage took 4 h 56 min (06:51 to 11:49), most of it in the three attempts that stopped.

Extracted after the ECO (5_4_eco.spef, the stage's report)::

   eco after slow: setup WNS -19.6 ps TNS -20.7 ps, hold WNS 0.9 ps TNS 0.0 ps
   eco after fast: setup WNS 218.7 ps TNS 0.0 ps, hold WNS 0.8 ps TNS 0.0 ps

against -106.3 ps setup and -54.7 ps hold before the ECO; 1,215,587 um of wire.
The stage's report lists 49 pins over the slew limit, the worst _076262_/A2 at 434.2 ps against 320, among them a hold buffer's output (hold34122, 351.1 ps), five clock leaf buffers' inputs (clkbuf_leaf_202 to 208 of clk_regs, 326.9 to 345.2 ps) and placement buffers (place20167 and others, up to 343.1 ps); the second round's repair saw these nets only on the placement estimate.

Finished layout: sign-off timing and flat timing
------------------------------------------------

``make top-finish TOP_CORES=12`` wrote the final database and GDS (11:49 to 11:58).
``signoff run signoff/rufiji_rtu.toml --only slack,electrical,clocks,routing`` (8 threads, its own folder; no sign-off, since it names checks) judged slack and electrical; it was stopped before clocks and routing had reported:

* slack: 29 of 30 items pass; ``fail setup/func/SS: -0.019599 ns ... u_crossbar.g_lanes[0].data_q[104]$_DFF_P_/QN to u_closest_hit.g_lane[0].g_ray[1].u_gate.u_icg/ENA; 2 of 26391 endpoints miss, by 0.02073 ns in all``; hold passes in both modes at SS, TT and FF (top-13: setup -147.9 ps, hold -34.9 ps at FF);
* electrical: 7 of 13 items pass; slew fails at 44 pins (SS), 36 (TT) and 37 (FF) in each mode, the worst _076262_/A2 at 0.4169 ns at SS against 0.32 (top-13: 105 at SS).

Flat timing (scripts/flat_timing.tcl, the top's and slice-10's final netlists and extractions, every driver annotated): func SS setup -0.020 ns (TNS -0.021), hold +0.001; func FF setup +0.237, hold -0.005 ns (TNS -0.021) at g_slice[1].u_result_fifo.g_entry[1].data_q[71] from u_slice1 res_data_q[71], a port path of the slice; shift SS +0.328 and +0.020, shift FF +0.662 and +0.001.
The budget table with the rebudgeted port set (runs/budget-top15-slice10.rst, generated by scripts/budget_table.py): worst setup margin -0.050 ns at u_slice7 qw_credit, worst hold margin +0.012 ns at u_slice1 res_data.

Sign-off of the two-round layout
--------------------------------

``signoff run signoff/rufiji_rtu.toml -j 8 --record`` then ran every check on this layout (75 minutes, its figures in runs/signoff.csv)::

   SIGNOFF FAIL rufiji_rtu (not signed off): 25 passed; failed: drc, faults; open: size, slack, electrical

* drc: the deck found nothing to judge on 570 of 2,847 windows (0 violations; 197,425 markers in the 18 rules that stock blocks break too), so the capped grid cleared the two width rules of top-13; the check failed only because the pending row rufiji_rtu:drc had nothing left under it, and the row is removed.
* faults: the fault clock_pins_slice_late could not be judged, because check_clock_pins fails on the clean layout at FF (``u_slice5, u_slice6, u_slice7 more than 58.8 ps from the top's mean clock arrival``); the cause is under the third round below.
* slack and electrical as in the run of those checks alone; size 54,876 cells against 54,000.
* passed: equiv, rtl, structure, gatesim (22 items), crossings, clocks, bench, coverage (lines 99.0%, branches 98.3%), mutants (26 of 30), grid, IR (1.97% at the bump feed points), LVS, power (263.5 mW, 240.4 mW of it in the slices), routing, placement and the rest.

The target checks on the same layout: check_floorplan (notch, pins, layers, scan flops, chains, chain ends) passes, SLVT 4.0% (3,008 of 75,784 cells), IR sum VDD 2.34% and VSS 2.29% (PASS against 3%), result latency 6 cycles (PASS).
check_clock_pins fails at both corners::

   instance     pin_ps insertion_ps internal_ps  offset_ps  verdict
   u_slice5      613.0        264.9      877.9       94.7  over
   u_slice6      611.5        264.9      876.4       93.3  over
   u_slice7      574.8        264.9      839.7       56.5  within
   FAIL clock_pins: slow: u_slice5, u_slice6 more than 58.8 ps from the top's mean clock arrival

and at FF slices 5 to 7 are +103.5, +102.1 and +101.6 ps from the mean, the others -5.4 to +22.0 ps.

ECO, third round
----------------

Before the ECO (5_3_fillcell.spef) the pins of slices 5 to 7 were already +107.8, +106.4 and +63.9 ps from the mean at SS, where the tree builder had left them at -9.8, -4.7 and -34.6 ps on the placement estimate, so the routed tree moved them and the ECO did not.
On the extraction the tree reaches them over long clock wires east of the junction, for example a BUFx16f repeater (max_length23950) driving about 120 um of wire to the leaf buffers of slices 5 and 6, which see 245 and 270 ps of slew and arrive about 100 ps after the repeater's input.

The third round (flow/rufiji_rtu/eco_final.tcl) trims those pins first (flow/rufiji_rtu/slice_clock_trim.tcl) and then repairs as the second round does, on the second round's routed database and extraction.
It was run as a continuation of the stage, with the stage's own steps (``eco_run.tcl`` with ECO_REPAIR naming the third round alone, 14 threads), and the stage's stamp was then written for the three rounds that ``make top-eco`` now runs.
Its first attempt stopped in the setup repair::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

in the first pass on the worst endpoint (the enable of u_closest_hit.g_lane[0].g_ray[1].u_gate, whose path starts with a hold delay cell behind a crossbar register); with buffer removal switched off (the second round had removed no buffer) the repair ran through.

.. code-block:: text

   slice clock trim: u_slice5 offset 89.4 / 106.7 ps (slow / fast) before, 16.6 / 57.9 ps after removing 2 of 3 delay buffers
   slice clock trim: u_slice6 offset 87.7 / 105.5 ps (slow / fast) before, -26.2 / 28.8 ps after removing 3 of 4 delay buffers
   slice clock trim: u_slice7 offset 50.4 / 105.3 ps (slow / fast) before, -29.7 / 44.9 ps after removing 1 of 3 delay buffers
   eco repaired slow: setup WNS 1.8 ps TNS 0.0 ps, hold WNS 10.6 ps TNS 0.0 ps
   eco repaired fast: setup WNS 218.7 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
   eco: 115 new or resized cells, 225 nets rerouted

The electrical repair found 55 slew misses and resized 9 cells and added 1 buffer; the setup repair swapped the Vt of 2 cells; the hold repair took 137 endpoints (after the trim, -5.8 ps at FF) with 21 delay cells.
The route stopped once on DRT-1231, on the flop of the first round (u_closest_hit.g_lane[7].g_ray[0].u_q[14] SE), 7 minutes in; the access step moved it, and the next attempt went 1,910, 291, 267, 4, 1, 1, 0 violations in 57 minutes (30.6 GB at the peak).
The stage took 82 minutes.

.. list-table:: extracted by the stage (5_4_eco.spef)
   :header-rows: 1

   * - Figure
     - after round 2
     - after round 3
   * - setup, SS
     - -19.6 ps, TNS -20.7 ps
     - +2.2 ps
   * - setup, FF
     - +218.7 ps
     - +219.5 ps
   * - hold, SS
     - +0.9 ps
     - +8.7 ps
   * - hold, FF
     - +0.8 ps
     - +0.8 ps (u_link_in.skid_data_q[160] SI)
   * - pins over the slew limit (stage report)
     - 49
     - 41
   * - wire
     - 1,215,587 um
     - 1,215,265 um

The slew misses that stayed are nets whose loads sit in one cluster 80 to 110 um from their driver, for example wire33198 (a BUFx16f at x 410.9 um, the second round's repeater) driving eight OAI22 inputs at x 328 to 334 um, and place18575 (x 219.0 um) driving eight more in the same cluster.
The electrical repair visited them and left them, since their driver is already large; a repeater at the cluster, which no round places, would cut them.

``make top-finish TOP_CORES=12`` then wrote the final database and GDS again (15:35 to 15:44), and every later stage stamp agrees with the committed flow of a1d809b.

Sign-off of the three-round layout
----------------------------------

``signoff run signoff/rufiji_rtu.toml -j 8 --record`` (87 minutes, beside the flat timing and target runs)::

   SIGNOFF FAIL rufiji_rtu (not signed off): 27 passed; failed: faults; open: size, electrical

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - two rounds
     - three rounds
   * - setup, func, SS / TT / FF
     - -19.6 / +166.1 / +238.5 ps
     - +2.2 / +165.8 / +239.3 ps
   * - setup, shift, SS
     - +327.6 ps
     - +327.6 ps
   * - hold, SS / TT / FF (both modes)
     - +0.9 / +5.5 / +0.8 ps
     - +8.7 / +11.0 / +0.8 ps
   * - slew misses, SS / TT / FF
     - 44 / 36 / 37
     - 36 / 36 / 37
   * - drc (570 of 2,847 windows)
     - 0
     - 0
   * - IR drop (bump feed points)
     - 1.97%
     - 1.97%
   * - placed standard cells
     - 75,784
     - 75,882
   * - power
     - 263.5 mW
     - 263.5 mW

The worst setup path is a crossbar register into the enable of u_closest_hit.g_lane[5].g_ray[2].u_gate (+2.2 ps), the worst hold a scan link of u_link_in (+0.8 ps at FF).
faults stops on ``the command fails without the fault: FAIL clock_pins: fast: u_slice5, u_slice7 more than 58.8 ps from the top's mean clock arrival``; its other two faults pass.

The target checks on this layout: check_floorplan passes at both levels (slice utilization 53.0%, channels 10.04 um), SLVT 4.0% (3,010 of 75,882), IR sum VDD 2.34% and VSS 2.29%, result latency 6 cycles, and the scan shift simulation through the routed netlists passes (36 chains, 8,131 shift cycles).
check_clock_pins passes at SS (slices -34.3 to +35.0 ps) and fails at FF::

   u_slice5      387.8        183.8      571.6       66.1  over
   u_slice6      367.4        183.8      551.2       45.7  within
   u_slice7      401.8        183.8      585.6       80.1  over
   FAIL clock_pins: fast: u_slice5, u_slice7 more than 58.8 ps from the top's mean clock arrival

The trim had seen slices 5 and 7 at +57.9 and +44.9 ps at FF: the nets ahead of the trimmed chains were read on the placement estimate, which for slice 7's 109 um source wire was 35 ps early.
Since a delay buffer's delay changes more between the corners than the wire's, removing buffers cannot bring slices 5 and 7 within the limit at FF while keeping them within it at SS; repeaters on the long clock wires, before the timing repair, are the next step.

Flat timing (scripts/flat_timing.tcl, the final netlists and extractions of both levels):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup (ns)
     - hold (ns)
   * - func, SS
     - +0.002
     - +0.008
   * - func, FF
     - +0.229
     - -0.008 (TNS -0.010), g_slice[1].u_result_fifo.g_entry[0].data_q[64] from u_slice1 res_data_q[64]
   * - shift, SS
     - +0.328
     - -0.001, u_completion.count_q[76][4] SI from scan_in[33]
   * - shift, FF
     - +0.662
     - +0.001

The top's own timing reads +3.6 ps on the func FF path, so the slice view is about 11 ps kinder at FF than the slice's netlist on that res_data path.
The budget table (runs/budget-top15r3-slice10.rst, generated by scripts/budget_table.py) has one group under budget, u_slice7 qw_credit at -0.018 ns of setup margin (two rounds: -0.050 ns), and a worst hold margin of +0.015 ns at u_slice1 qw_credit.
