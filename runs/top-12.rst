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
It took 91 minutes and 31 GB and ended clean::

   [INFO DRT-0195] Start 7th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1172250 um.
   Total number of vias = 915077.

Its passes left 31,695, 10,751, 3,673 and 176 violations before the last ones.
The finish stage wrote the final database, netlist and extracted SPEF, and then stopped in the final report's drop analysis::

   [ERROR PSM-0069] Check connectivity failed on VDD.

So part of the top's VDD grid is not joined to the rest, which is not yet found, and the GDS and the top's sign-off run were not reached in this pass.

.. image:: top_grt.png
   :width: 600

Flat timing on the global-routed top (its SPEF estimated from the global route, each slice's extracted SPEF, the joined boundary nets) read:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func
     - SS
     - -145 ps
     - -3.09 ns
     - -156 ps
     - -43.3 ns
   * - func
     - FF
     - +198 ps
     - 0
     - -166 ps
     - -186.5 ns
   * - shift
     - SS
     - +377 ps
     - 0
     - -68 ps
     - -4.79 ns
   * - shift
     - FF
     - +661 ps
     - 0
     - -43 ps
     - -6.33 ns

The worst setup path runs from the packer's write-bus register to ``u_slice7``, whose registers are clocked 154 ps ahead of the packer's at SS, and the worst hold paths are scan links between neighbours on different clock branches, which mode func checks as well.
The table of the slice port groups against this flat timing is budget-top12.rst (written by scripts/budget_table.py).
Its smallest setup margin is +0.146 ns (``u_slice7`` qw_credit) and its smallest hold margin -0.110 ns (``u_slice5`` res_data, captured by the result FIFO's later clock).
One entry reads wrongly: ``u_slice0`` qw_credit shows a setup margin of -1.047 ns with a slack of +0.674 ns, because the worst required time at that pin belongs to a path that the table's formula does not fit, and it is not counted.
The slice ports are not rebudgeted from this table, since the slice clock offsets of up to 89 ps, not the port set, cause its misses, and the tree is to be balanced first.
