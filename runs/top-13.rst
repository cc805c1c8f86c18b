Top run top-13: the mended flow at the frozen outline
=====================================================

Run top-13 (flow of commit e4cc33f) is the first top run at the frozen outline: slices of 112.644 x 163.62 um, channels of 10.044 um, die 727.812 x 389.610 um.
It carries every change that the sign-off run on top-12's layout called for (runs/top-12.rst): the scan gates of the slice chains in the RTL, the M8 offset of 4.12 um, no row under the notch, M9 straps of 1.8 um every 6.0 um and M8 over the slices, the register port's crossings, the top's chains ordered by clock net, delay buffers at the slice clock pins, and an electrical repair after global routing.

Its stages ran one by one, not through make, so that placement could start while the slice's ECO was still being mended: synthesis to detailed routing used the slice's views written from its routed database before the ECO (build/scratch/slice_pre/views, same outline and pins), and the stages from the top's ECO on the slice-8 views. A later ``make`` rebuilds the top against the slice-8 views from the start.

Placement and scan
------------------

``scan: 52 clock nets among the 11785 flops``; chains 32 to 34 hold 3,929, 3,929 and 3,927 flops with 15.4, 14.2 and 30.2 mm between flops (top-12: 7 to 8.5 mm each, in one curve order), chain 35 the 86 reg_clk flops.
The order by clock net costs 36 mm of wire and takes the links between gated and ungated branches away.

Clock tree
----------

The slice clock pins, measured as scripts/check_clock_pins.tcl does (placement parasitics, slow / fast, ps):

.. list-table::
   :header-rows: 1

   * - Slice
     - Before
     - After
     - Buffers
   * - u_slice0
     - -109.1 / -5.2
     - -5.1 / +28.4
     - 5
   * - u_slice1
     - -98.0 / -18.5
     - -8.4 / +25.2
     - 3
   * - u_slice2
     - -93.3 / -17.9
     - -5.9 / +27.4
     - 3
   * - u_slice3
     - -112.7 / -30.6
     - -6.0 / +24.2
     - 4
   * - u_slice4
     - -103.3 / -23.3
     - -22.4 / +13.8
     - 3
   * - u_slice5
     - -74.9 / -14.6
     - -8.0 / +21.0
     - 2
   * - u_slice6
     - -86.4 / -3.7
     - -20.7 / +32.2
     - 2
   * - u_slice7
     - -83.3 / +32.2
     - -32.1 / +32.2
     - 3

The repair after the tree met setup (+1.5 ps, placement parasitics) and found 10,578 hold endpoints (top-12: about 15,000); it inserted 3,504 hold cells (top-12: 12,624) and left one scan input of a result FIFO entry at -51.7 ps (TNS -159.5 ps).

Global route
------------

0 overflow after 18 extra iterations, 1,381,306 um.
The electrical repair on the global route's parasitics found 732 slew and 11 capacitance violations, resized 203 cells and inserted 570 buffers; 121 pins were still over the slew limit after it (worst 479.5 ps against 320, on AOI and OAI inputs behind one buffer each).

Detailed route
--------------

The first detailed route was killed by the kernel after 34 minutes (``Out of memory: Killed process ... openroad.bin``, 27.3 GB resident) while a trial route of the slice and the slice's sign-off ran beside it; it was started again alone at 14 threads.

Clock pins
----------

scripts/check_clock_pins.tcl on the tree of top-13 (4_cts.odb, placement parasitics, the slice-8 views):

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers: mean arrival, skew
     - Slices against that mean
     - Verdict
   * - SS
     - 776.3 ps, 117.0 ps
     - -33.2 to -5.5 ps
     - PASS
   * - FF
     - 497.2 ps, 84.3 ps
     - -2.8 to +16.6 ps
     - PASS

On top-12's tree the slices sat 89 to 56 ps early at SS (FAIL).
The top registers' own spread grew from 99 to 117 ps at SS; it comes from the gated branches, which the tree builder balances only coarsely against the ungated one.

The second detailed route began at 04:05 on 14 threads, with up to 30.5 GB resident.
Its violations after each iteration: 27,421 (0th), 5,885 (1st), 4,653 (2nd), 216 (3rd), 4, then 0 after 5,793 seconds (top-12: 91 minutes); 1,227,500 um of wire and 969,006 vias.

Finish and sign-off
-------------------

For lack of time the ECO stage was left out: the finish stage ran on the routed database, with the slice-8 views and GDS.
Its report found the grid in one piece (``[INFO PSM-0040] All shapes on net VDD are connected``) and, with the flow's own feed points at SS, 3.28% of drop on VDD and 3.36% on VSS.
``signoff run`` then ran on the GDS with lock, size, structure, crossings, grid, equiv, macros, placement, parasitics, electrical, slack, corners, clocks, sdc, constrained, exceptions, routing, lvs, power, ir and levels (14 threads):

* passed, each failing only on its pending row, now removed: structure, placement, crossings, equiv, grid, macros, parasitics, corners, power, lvs, ir (VDD 1.34%, VSS 1.31%, with the 492 bump feed points of each rail; top-12: VSS 3.67%);
* size: ``54876 cells (at most 54000), buffers and ties aside``;
* electrical: ``slew/func/SS: 121 pins over; worst _081061_/A2 0.4509 ns (at most 0.32)``, and ``port_buffers: 21 ports meet logic with no buffer or pad between: scan_out[0] ...``;
* slack: ``setup/func/SS: -0.29202 ns ... u_crossbar.g_lanes[2].data_q[12]$_DFF_P_/QN to u_closest_hit.g_lane[2].g_ray[2].u_gate.u_icg/ENA; 164 of 26391 endpoints miss, by 3.419 ns in all``; ``hold/func/FF: -0.11726 ns ... u_packer.p2_data_q[182]$_DFFE_PP_/QN to u_packer.head_low_q[182]$_DFF_P_/D; 723 of 26389 endpoints miss, by 32.75 ns in all`` (SS -41.4 ps, TT -88.9 ps; shift the same).

The checks that had not reported when this pass stopped (clocks, sdc, constrained, exceptions, routing, levels) are named in the closing figures of the pass as not reached.

Trial of the ECO stage
----------------------

The repair part of flow/rufiji_rtu/eco.tcl (up to the incremental route, which was not run) was tried on top-12's routed database with its extracted SPEF and the slice-7 views, each corner read with ``read_spef -corner``::

   eco before slow: setup WNS -132.9 ps TNS -1778.0 ps, hold WNS -143.3 ps TNS -41493.7 ps
   eco before fast: setup WNS 229.5 ps TNS 0.0 ps, hold WNS -143.6 ps TNS -177125.6 ps
   eco: 7293 new or resized cells, 13742 nets rerouted
   eco repaired slow: setup WNS 0.1 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
   eco repaired fast: setup WNS 234.7 ps TNS 0.0 ps, hold WNS -36.1 ps TNS -238.6 ps

The figures before repair equal the sign-off's on that layout (-132.9 ps setup, -143.3 and -143.6 ps hold).
The hold repair stopped with RSZ-0064 after 15 cells at FF, where the last misses would cost setup at SS.

Trial runs
----------

Before top-13, the same RTL and flow ran to global route on the earlier outline with the slice-7 views (build/scratch/synth_new): 52 clock nets among the scan flops, chains of 11.7 to 28.9 mm, setup +9.3 ps and hold -10.7 ps on one endpoint after the tree's repair with 4,368 hold cells, and a global route of 1,317,137 um without overflow after 12 extra iterations.
On that tree the first measure of the slice offsets (latest arrival with the view's max path) left slices 3 and 7 64 and 59 ps early by scripts/check_clock_pins.tcl at SS, which led to the check's own measure in the balancing.

Sign-off checks reached afterwards
----------------------------------

The checks that had not reported were run again on the same layout (``--only clocks,sdc,constrained,exceptions,routing,levels``, and ``--only rtl``):
exceptions, constrained, sdc, routing and rtl passed; levels failed because the slice's own sign-off folder had been emptied by the stopped ``--record`` run; clocks failed on two items:

* ``port_skew/func/SS/clk: 0.064277 ns (at most 0.0588), u_out_regs.dist_data_q[19]$_DFF_P_/CLK at 0.8359, mean 0.7716; 35 of 953 port registers over`` (TT 77.8 ps, FF 83.6 ps), the 35 registers behind the output distance gate;
* ``slew/func/TT: 71.957 ps (at most 60), u_closest_hit.g_lane[2].g_ray[0].t_q[2]$_DFF_P_/CLK; 4 of 11871 pins over``, registers 40 um from their leaf buffer.

The rtl check, which on top-12's layout had found 1,628 registers differing from the RTL, passed here (6 of 6 items).

ECO stage
---------

The path of the setup miss shows its cause in the clock:

.. code-block:: text

     0.8815 ^ u_crossbar.g_lanes[2].data_q[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1.9677 ^ u_closest_hit.g_lane[2].g_ray[2].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
     1.7643 ^ u_closest_hit.g_lane[2].g_ray[2].u_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
    -0.2920   slack (VIOLATED)

The tree builder hangs the clock gates on delay chains of the slices' tree, apart from the register tree from its root, so a gate's clock pin comes about 170 ps before its own registers and 290 ps before a register of the register tree, with the full 5% derate on both branches.
The gated branches were balanced only coarsely against the register tree: at SS the packer head gate's 379 registers came 87 ps after the mean of the top's registers (the hold misses into head_low at FF), the output distance gate's 35 port registers 67 ps after it, closest-hit lane 0's gates 47 to 49 ps before it.

The ECO stage (flow/rufiji_rtu/eco.tcl) now does three things before its repair:

* a buffer at each port whose net meets logic (22: scan_out[0] to [19], scan_out[35] and scan_en);
* flow/rufiji_rtu/gate_clock_balance.tcl: a gate whose registers are more than 40 ps late takes its clock pin to an earlier net of its chain, no further than its enable's setup slack allows, and one whose registers are more than 40 ps early gets delay buffers in front of its clock pin (6 gates moved, 6 given two buffers each; the closest-hit gates of lanes 2 to 7, whose enables miss setup, were left);
* a leaf buffer of their own for register clock pins over 60 ps of slew at SS (2 buffers, 4 pins).

The first round ran on 5_3_fillcell.odb with the flow of commit b26b03e.
In its own view it ended at setup +0.04 ps and hold within its 10 ps margin but for one endpoint; routed (0 violations after six iterations, 1 h 15 min on 14 threads, 36.3 GB at the peak) and extracted, it gave:

.. list-table::
   :header-rows: 1

   * - Flow's extraction
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - before the ECO
     - -292.0 (TNS -2,761)
     - -46.4
     - +222.9
     - -117.3 (TNS -32,762)
   * - after the first round
     - -246.5 (TNS -2,307)
     - +8.0
     - +231.4
     - -32.1 (TNS -68)

Its electrical repair had used the hold delay cells, freed at the start of the stage, as repeaters:

.. code-block:: text

     1   27.06  514.35  223.21 1376.06 ^ wire30775/Y (HB1xp67_ASAP7_75t_L)
                186.10   40.37 1922.83 ^ u_closest_hit.g_lane[2].g_ray[0].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)

and nets that the repair changes have no parasitics until they are routed and extracted, so its own view was too kind.
The delay cells are now freed for hold repair alone (flow/rufiji_rtu/eco.tcl).

A second round was tried on the first round's routed and extracted database (flow/rufiji_rtu/eco_second_round.tcl of commit f60253a, run by itself).
It swapped 32 stray delay cells for BUFx2, started from -132.0 ps at SS after the swap, and ended in its own view at setup +0.16 ps and hold within its margin, with 238 new or resized cells (143 hold cells) and 495 nets to route.
Its detailed route stopped in the 2nd iteration with ``[ERROR DRT-1231] Pin u_packer.qw_data_q\[102\]$_DFF_P_/SI does not have access point``; the stage moved that flop and routed again, which began at 37,007 violations, fell to 6,992, 5,676 and 484, and then stayed at 484 from the 3rd to the 23rd iteration.
The run was stopped there, since it did not converge, and the second round was taken out of the stage; what held the 484 violations was not found (the router writes its report only at the end).
The layout that was finished and signed off is the first round's.

Sign-off after the ECO
----------------------

``signoff run`` on the finished first-round layout, all checks but drc, faults and record (6 threads): ``SIGNOFF FAIL rufiji_rtu (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, goals; open: size, slack, clocks, electrical``.
gatesim and goals failed only on their pending rows, which are removed.

.. list-table::
   :header-rows: 1

   * - Item
     - Before the ECO
     - After the ECO
   * - setup, func, SS
     - -292.0 ps, 164 endpoints
     - -246.5 ps, 52 endpoints
   * - hold, FF
     - -117.3 ps, 723 endpoints
     - -32.1 ps, 20 endpoints
   * - port skew at FF
     - 83.6 ps (35 registers)
     - 62.5 ps (35 registers), limit 58.8
   * - clock slew at TT
     - 72.0 ps on 4 pins
     - passes
   * - slew misses at SS
     - 121
     - 150
   * - IR drop (VDD, VSS)
     - 1.34%, 1.31%
     - 1.53%, 1.61%

equiv, rtl and structure failed on ``the loop through scan_out[0]`` and 41 more: the port buffers kept the port's old net, named like the port, on their inner side, and the written netlist joins the two names (the scan shift simulation's Verilator build stops on it too, ``Assigning to input/const variable: 'scan_en'``).
The inner nets were then renamed on 5_4_eco.odb (name_logic, as eco.tcl now does) and the layout finished again; the sign-off run was not repeated on it, and drc was started and stopped for time.
Flat timing (scripts/flat_timing.tcl on the final netlists and extractions) gave func SS setup -0.246 ns and func FF hold -0.032 ns; in mode shift at SS it printed a setup figure of -3.7e35 ns that the script did not reject.
The budget table is runs/budget-top13.

ECO stage again, from the routed database
-----------------------------------------

The sign-off run after the name mending (``--only`` all but drc, faults and record) still failed equiv, rtl and structure on seven ports (scan_out[8] to [11] and [16] to [18]): there the first round's electrical repair had split the port-named net with delay-cell repeaters, and the mending left the port's name on the net at the scan gate.
The deck on that layout (570 of 2,847 windows, 66 minutes on 6 threads) found two rules broken, described under the next run's sign-off.

The ECO stage was then run again on 5_3_fillcell.odb with the flow of 7a52103 (12 threads, 71 minutes, outside make like top-13's other stages), with the delay cells kept for hold repair and additions found from the first round:

* repeaters on the scan_out wires: the slice chains' scan gates stand in the spine up to 362 um from their pins on the west edge, and the first round's sign-off saw up to 0.68 ns of slew at the inputs of the new port buffers; the stage now cuts each such wire into spans of at most 70 um (43 BUFx4 on 12 ports);
* the wire to a new clock slew buffer is taken as its loads had it on the leaf net (23.9 and 21.3 ps at SS), where hold repair had seen it as none and the scan links behind it missed hold by 32 ps at FF;
* the outer net of a port buffer takes the port's name: added to the stage after this run, and applied to its database by a one-off run (see below).

Its own figures (SS and FF loaded, ps)::

   eco before slow: setup WNS -292.0 ps TNS -2761.3 ps, hold WNS -46.4 ps TNS -698.1 ps
   eco before fast: setup WNS 222.9 ps TNS 0.0 ps, hold WNS -117.3 ps TNS -32762.1 ps
   eco: 2064 new or resized cells, 4170 nets rerouted
   eco after slow: setup WNS -147.9 ps TNS -6590.4 ps, hold WNS 10.1 ps TNS 0.0 ps
   eco after fast: setup WNS 210.5 ps TNS 0.0 ps, hold WNS -27.3 ps TNS -150.7 ps

The electrical repair found 118 slew and 1 capacitance violations and inserted 38 buffers; timing repair ended in its own view at -7.9 ps (6 endpoints), and hold repair at -10.6 ps against its 10 ps margin (``RSZ-0064``).
Detailed routing went from 11,633 violations to 1,431, 1,230, 28, 4, 4 and 0 in seven iterations.
The gap between the repair's own view (-7.9 ps) and the extraction (-147.9 ps) is the nets that the repair makes: they have no parasitics until they are routed and extracted.

The first sign-off run on this layout (``SIGNOFF FAIL``: gatesim, crossings and 11 of 22 gate-level tests failed, equiv and rtl found every register different, and the scan shift simulation failed on all 36 chains) showed ``undriven: scan_en_port_buffer.A``: the port buffer's outer net, named scan_en_port, was written without any connection to the port, so every scan enable was open.
The outer nets were renamed after their ports on 5_4_eco.odb (22 nets, a one-off run of the rule that eco.tcl now applies when it makes them), and the finish stage ran again.

Sign-off on that layout (all checks but drc, faults and record, 8 threads): ``SIGNOFF FAIL rufiji_rtu (not signed off): 21 passed; failed: equiv, rtl, structure, clocks; open: size, slack, electrical``.
equiv, rtl, structure and clocks failed only on their pending rows, which are removed: they pass on this layout, and so do gatesim (22 of 22), crossings, lvs, ir, routing, mutants and the other checks.

.. list-table::
   :header-rows: 1

   * - Item
     - First round (b26b03e)
     - ECO stage again
   * - setup, func, SS
     - -246.5 ps, 52 endpoints, TNS -2.31 ns
     - -147.9 ps, 399 endpoints, TNS -8.18 ns
   * - setup, func, TT and FF
     - +123.2, +221.0 ps
     - +118.6, +199.4 ps
   * - setup, shift, SS
     - +272.6 ps
     - +272.0 ps
   * - hold, SS, TT, FF
     - +8.0, -18.7, -32.1 ps
     - +10.1, -7.2, -34.9 ps (20 endpoints at FF, hit_data to dist_data in the output registers)
   * - port skew at FF
     - 62.5 ps, limit 58.8
     - passes
   * - slew misses at SS
     - 150
     - 105 (worst 0.497 ns)
   * - capacitance misses
     - 5
     - 0
   * - IR drop (VDD, VSS)
     - 1.53%, 1.61%
     - 1.53%, 1.61%
   * - cell area, power
     - 11,555 um², 263.5 mW
     - 11,547 um², 263.5 mW

The worst setup paths are the crossbar's data into the enables of the closest-hit clock gates, whose clock pins come about 300 ps before the crossbar registers' (section ECO stage).
The slew misses are on nets that the ECO's repeaters drive, for example wire30798 (BUFx4f) into net30794 with eight AOI and OAI loads: the repair placed them by estimate, without the wires' extraction.

The deck on the final GDS (drc alone, 8 threads, 47 minutes, 570 of 2,847 windows; run on the GDS written before the outer nets were renamed, whose geometry the renaming does not change): three of five items pass; two rules fail, both in the power grid::

   fail rule/M6.W.2: 1177 of 'Max. vertical width of M6 : 640nm' at (363.16, 181.20) in rufiji_rtu ...
   fail rule/M7.W.2: 689 of 'Max. horizontal width of M7 : 640nm' at (383.86, 162.72) in rufiji_rtu ...

The stacked vias from M5 to M8 (top grid) and from M6 to M9 (over the slices) carry M6 and M7 pads as large as the via array, which spans the whole M8 or M9 strap: 0.054 x 1.54 um on M6 and 0.83 um wide on M7, counted on the floorplan database (7,437 M6 and 9,134 M7 shapes over 0.64 um).
flow/rufiji_rtu/pdn.tcl now stops those arrays at four rows and columns; the floorplan stage with it, run in a copy on top-13's synthesis, left no M6 or M7 grid shape over 0.64 um.
That grid has fewer cuts per crossing, so its IR drop has to be measured again at the next top run.

The project's own checks on the final layout (the commands of ``make flat`` and ``make targets``):

* flat timing: func SS setup -0.148 ns (TNS -3.07 ns), func FF hold -0.035 ns, shift SS setup +0.272 ns and hold +0.018 ns, shift FF setup +0.645 ns and hold -0.003 ns;
* check_floorplan at both levels PASS, SLVT 4.1% PASS (3,099 of 75,459 cells), check_clock_pins PASS at SS (slices -41.5 to -2.1 ps from the top registers' mean) and FF (-17.4 to +40.2 ps), latency 6 cycles PASS;
* the scan shift simulation through the routed netlists: ``scan: PASS top: 36 chains of 86 to 3929 flops, 8131 shift cycles``.

check_clock_pins had stopped on top-13's first final database at ``811 clock net drivers unannotated, first clkload0/Y``: 809 of them were the tree's dummy loads, whose outputs drive nothing, and two were clock buffers left without loads; it now counts only drivers with a load, as flat_timing.tcl does.
flat_timing.tcl now fails on a slack that is not a finite figure; on the first round's database before its port nets were renamed it stops with ``FLAT FAIL shift slow setup: WNS -365561525385431766615982080000000000.000 ns is not a finite figure``.

A ``--record`` run on the same layout (bench, size, placement, routing, power, slack, exceptions, constrained and record, 6 threads) wrote the top's figures to runs/signoff.csv: setup -0.148 ns, hold -0.035 ns, 11,546.8 um² of cells, 263.5 mW, 60,509 cells at synthesis, 1,232,150 um of wire.
The record check then failed only on its pending row, which is removed.

The faults check (``--only faults``, 4 threads) first caught two of its three faults: clock_pins_slice_late planted nothing, since its edit named the slice view's early clock tree value of an earlier run (122.77217 ps), and the check passed.
Its edit now adds 200 ps to that value whatever it is; run again, the faults check caught all three (top_notch_open, ir_sum_over, clock_pins_slice_late), and failed only on its pending row, which is removed.
With that, every check of the top's sign-off has run on this layout, in four runs: all but drc, faults and record; drc; record; faults.
