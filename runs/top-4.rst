Top run top-4: full top RTL with scan
=====================================

top-4 placed the top level with four closest-hit registers per lane and the top's scan chains, still on the placeholder slice abstract.
Synthesis gave 60,532 cells with 11,855 flops (46,006 and 9,647 with two registers).
``top_scan_stitch.tcl`` put the clk flops on chains 32 to 34 (3,923 flops each) and the 86 reg_clk flops alone on chain 35.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Area (um2)
     - Row use
   * - top column with its channels
     - 36,414
     - 5,022
     - 24.6%
   * - spine
     - 31,554
     - 4,649
     - 16.8%
   * - other channels
     - 5,991
     - 193
     - 2.9%

At placement (SS, ideal clock, before repair) WNS was -17.2 ps, TNS -47.4 ps and hold -6.1 ps.
All six failing endpoints are ``u_allocator.g_slice[6].match_data_q``, fed from the result FIFO of slice 3, which the placer put in the spine near slice 3, about 450 um from the allocator (586 ps of logic and 530 ps of buffered wire).

Three experiments tried to pull the scatter-back logic to the north end of the top column and were dropped:

* top-5, timing-driven placement off: WNS -444.5 ps, so timing-driven placement stays on;
* top-6 and a follow-up, an inclusive or exclusive region for the result FIFOs, allocator, closest-hit registers and completion: global placement diverged (GPL-0305, GPL-0307);
* top-7, a target density of 0.70: overflow still 0.70 after 1,770 iterations, stopped by hand.

The miss is 1.5% of the period and is left to timing repair after the clock tree.
