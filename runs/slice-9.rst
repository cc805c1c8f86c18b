Slice run slice-9: the rebudgeted port set
==========================================

Run slice-9 is the slice at its frozen outline (112.644 x 163.620 um) with the rebudgeted port set in its constraints (commit 8081f73; Rufiji-RTU implementation plan, section Port budgets): qw_data 770 ps and res_valid 840 ps outside, an external hold time of 21 ps on res_valid and 19 ps on res_data, the other groups unchanged at 647 ps.
The stages from synthesis to detailed routing ran through ``make slice-views`` (8 threads); the ECO stage ran four times.

At the first placement the flow reports ``Design area 9473 um^2 53% utilization`` (slice-8: the same).
The repair after the tree inserted 6,181 hold buffers (slice-8: 5,761) and met its 10 ps margin; global routing had no overflow, and detailed routing ended with 0 violations.
On the routed database, before the ECO, the flow's constraints with scan_en free and the extraction give setup +1.4 ps at SS and hold +2.2 ps at FF (slice-8: -5.1 and -5.0 ps).

ECO
---

.. list-table::
   :header-rows: 1

   * - ECO run
     - Repair's view
     - Changed cells
     - After, extracted (SS setup / FF hold, ps)
   * - first (flow of 8081f73)
     - the extraction alone
     - 241 cells, 478 nets
     - +1.3 / -8.4, at the write data of SRAM ram[2]
   * - second (27d7224)
     - placement estimate under the extraction; FF hold -4.3 ps before repair
     - 288 cells, 576 nets
     - +1.4 / -8.8, at the address pins of ram[0] and ram[2]
   * - third
     - as the second, hold margin 20 ps on every endpoint
     - 4,736 cells, 9,398 nets
     - stopped: the router met ``DRT-1231`` on u_tester.chain[2].hold[1].register.data_q[27]/SE, and its pass after moving that cell began from 940 violations
   * - fourth (6d9c9f3)
     - as the second, hold uncertainty 20 ps at the three SRAM clock pins during hold repair
     - 511 cells, 1,020 nets
     - +1.1 / -10.4, at addr_in[6] of ram[0] (ram[2]: -8.5)

In the first run the SRAM clock buffer that the stage adds had no wire in the repair's view, so the SRAMs were clocked earlier there than in the extraction.
The second run's estimate gave that net a wire, and its repair met its margin, yet the extraction of the routed result again read the SRAMs' inputs short of hold by up to 8.8 ps.
The fourth run asked 10 ps more of hold at the SRAMs' inputs alone; its repair found 362 hold endpoints and inserted 416 hold buffers, and the extraction still read addr_in[6] of ram[0] and ram[2] short of hold by 10.4 and 8.5 ps.
The repair did not reach those two pins; why (setup on the same paths, or the address bit's fanout to the three SRAMs) was not found in this pass.
The slice of run slice-9 is therefore not signed off; run slice-8, with the first port set, stays the signed-off slice, and its figures stay in runs/signoff.csv.

Flat timing with the rebudgeted set
-----------------------------------

scripts/flat_timing.tcl on top-13's final netlist and extraction with slice-9's after its second ECO (both modes, SS and FF, with the rebudgeted set as GROUP_BUDGETS) and scripts/budget_table.py, which wrote the table runs/budget-top13-slice9 (.rst and .csv) from its figures; its last four columns are the first set's budgets and margins on top-13 with slice-8 (runs/budget-top13).
Every group meets its budget in every instance: worst setup margin +0.034 ns (u_slice7 qw_data and res_valid; before -0.091 and -0.160 ns), worst hold margin +0.015 ns (u_slice4 res_data; res_valid before -0.006 ns).

.. list-table:: Worst margin over the eight instances (ns)
   :header-rows: 1

   * - Group
     - Setup, rebudgeted set
     - Hold, rebudgeted set
   * - qw_valid
     - +0.311
     - +0.077
   * - qw_data
     - +0.034
     - +0.068
   * - res_ready
     - +0.197
     - +0.092
   * - rst_n
     - +0.105
     - +0.108
   * - qw_credit
     - +0.080
     - +0.037
   * - res_valid
     - +0.034
     - +0.016
   * - res_data
     - +0.199
     - +0.015

The flat run's own figures (top-13 was routed and repaired against slice-8's views, so the top's side of the slice ports is not yet repaired for slice-9): func SS setup -0.148 ns (the top's closest-hit enables) and hold -0.011 ns (a result FIFO register of slice 6 behind res_data), func FF hold -0.035 ns, shift SS +0.272 / +0.016 ns, shift FF +0.645 / -0.009 ns.

Sign-off
--------

``signoff run`` on the slice of the fourth ECO run (6 threads, without --record, so runs/signoff.csv keeps slice-8's figures): ``SIGNOFF FAIL rtu_slice (not signed off): 28 passed; failed: slack``.
Slack fails only on hold at FF, in modes func and shift: -10.4 ps, u_queue.write_pointer[6] to addr_in[6] of ram[0], 4 of 11,840 endpoints, 20.6 ps in all; setup +53.9 ps.
Every other check passes, drc (the deck) and record among them.
