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
