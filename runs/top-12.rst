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

Sign-off on the routed top-12
-----------------------------

The finish stage wrote 6_final.odb, .v and .spef but stopped in its report (PSM-0069, below).
The GDS was then streamed alone (the flow's do-gds, with the slice-7 layout), and ``signoff run`` ran on it with every check but drc, bench, coverage, mutants, rebuilt, faults and record (signoff 1.6d, 4 threads, 22 minutes).
It ended SIGNOFF FAIL, with 13 checks passed (lock, placement, design, macros, parasitics, corners, power, gatesim, exceptions, constrained, sdc, routing, levels).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Check
     - The tool's lines, and the cause
   * - grid, lvs, ir
     - ``connected/VDD: 2000 pins and shapes are cut off``; ``opens: VDD (PHY_EDGE_ROW_812_4_Right_6373/VDD on M1 at 711.072 220.590 um ...)``; ``drop/VSS: 3.67 % (at most 2), 25.7 mV at u_slice0``. At an M8 offset of 2.0 each VDD M8 strap lay over a VSS M6 strap, so pdngen made no VDD stack from M5 to M8 and the spine's and channels' VDD grids floated; the row under the notch lost its top rail to the notch's M1 obstruction. VSS drop: M9 straps of 1.6 um every 10.8 um, and no M8 over the slices.
   * - structure, equiv
     - ``loop: 32 combinational loops ... (output682)``, ``drivers: 32 nets with drivers that can fight ... scan_out[0]``; ``macros: 32 of 3160 macro inputs differ from the synthesised netlist: u_slice7/scan_in[0] ...``. The layout's scan_out gate left an inner net named as the port, which the written netlist merged with it; the layout's scan_in gates hold the slice inputs at 0 with scan_en at 0, where the synthesized netlist has the ports.
   * - crossings
     - ``unlisted/func: 3165 crossings with no [[crossing]] entry``: the register port's handshake had no entries.
   * - rtl
     - ``registers: 1628 of 11861 registers' next states differ from the RTL: u_completion.eligible_q[0] ...``, with 15 RTL registers (``u_packer.triangles_left_q[3:0]``, ``u_completion.pointer_lane_q`` bits) and 13 netlist registers without a partner. Equivalence with the synthesized netlist passes for the registers, so the difference lies between the RTL and synthesis; not yet explained.
   * - slack
     - func SS setup -132.9 ps (``u_crossbar`` data to a closest-hit clock gate's enable), hold -143 to -145 ps at every corner in both modes, on scan links from a result FIFO entry to a closest-hit register (4,951 of 26,386 endpoints at FF); output hold -12.7 ps on ``dist_data``.
   * - electrical
     - ``slew/func/SS: 1508 pins over; worst place15197/A 0.6848 ns (at most 0.32)``, mostly nets driven by hold delay cells (HB4xp67), which the repair after global routing, skipped, would have seen; 14 capacitance misses.
   * - clocks
     - ``port_skew/func/SS/clk: 0.07199 ns (at most 0.0588)`` on a result FIFO entry's gated branch, 52 to 136 of 953 port registers over at SS, TT and FF; clock slew 250.9 ps at TT on 12 pins of one result FIFO entry's gated clock.
   * - size
     - ``54677 cells (at most 54000), buffers and ties aside; 36000 planned``.
   * - goals
     - an error only because the bench was not part of this run.

Figures of the run: setup -0.133 ns, hold -0.145 ns, 262.8 mW, 11,609 um2 of cells, 1,172,300 um of wire, die 271,250 um2.
What changed for the next run is in the commits that follow: the scan gates in the RTL, the M8 offset, the rows under the notch, the wider M9 and M8 over the slices, the crossing entries, scan chains ordered by clock net, delay buffers at the slice clock pins, an electrical repair after global routing, and an ECO stage on the routed top.
