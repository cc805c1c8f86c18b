Top run top-12: the first top to global and detailed routing
============================================================

top-12 ran the frozen RTL (53638f1) with the 60 um spine and the gated slice chain starts and ends (f983f1b), and with the repair after global routing skipped (69fd2f7).
The die is 711.99 um by 380.97 um on the pre-freeze slice outline.
Global placement went back to its best snapshot once, as in every top run, and the floorplan check passed every item on the placed database, the 36 chains included.

The clock tree balanced the slice clock pins against the top's registers with the slices' insertion delay from their Liberty views.
After its repair, setup at SS was +1.8 ps with placement parasitics, and hold was -70 ps with 12,624 hold cells placed, nearly all on the scan links::

   [INFO RSZ-0046] Found 15228 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The project's clock-pin check on the tree (placement parasitics) read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers, mean arrival
     - Skew among them
     - Slice offsets (slice clock pin plus its insertion, less the top's mean)
     - Verdict
   * - SS
     - 682.5 ps
     - 99.0 ps
     - -88.6 to -56.1 ps
     - FAIL, four slices beyond 58.8 ps
   * - FF
     - 434.2 ps
     - 78.1 ps
     - -42.9 to +14.3 ps
     - PASS

The builder balanced the slices by their insertion delay at the fast corner more closely than at the slow one, and the top's own registers spread by about 100 ps, so a scan link between neighbours on different branches misses hold by up to that.

Global routing had no overflow::

   M2             2032758        482362           23.73%             0 /  0 /  0
   M4             2007709        521876           25.99%             0 /  0 /  0
   M6             1211525        273855           22.60%             0 /  0 /  0
   Total         11177111       2044936           18.30%             0 /  0 /  0

The repair after global routing found the scan-link hold misses again at -145 ps and TNS -177 ns and added buffers at about 170 a minute, so it was stopped and is skipped in the flow.
Detailed routing ran with 14 threads (the flow's other stages use 8) after a first attempt at 8 threads was killed by the system at 27.6 GB while four flat-timing sessions ran beside it.
