FMA placement experiment (fma-1 to fma-3)
=========================================

One ``rtu_fma`` was placed alone in a wrapper with registered operands and result, at 1,176 ps with the SS libraries, 5% derates, 35 ps of setup uncertainty, placement parasitics and an ideal clock.
The runs chose the synthesis settings of both levels.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Cells
     - Area (um2)
     - Placed WNS (ps)
   * - fma-1
     - empty adder map, ``-noabc``, ABC speed script, LVT and SLVT
     - 6,865
     - 827
     - +203
   * - fma-2
     - as fma-1 with ``ABC_AREA = 1``
     - 7,392
     - 833
     - +165
   * - fma-3
     - as fma-1 with LVT only
     - 6,493
     - 803
     - +98

In fma-1 the worst stage is the first (+203 ps, the addend alignment behind a 33-fanout AND4), then the carry tree (+212 ps), normalization (+264 ps) and rounding (+362 ps), so no stage needs a cut.
About 15% of the cells are SLVT.
The flow keeps the fma-1 settings with LVT first.
