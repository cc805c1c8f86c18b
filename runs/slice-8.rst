Slice run slice-8: the frozen outline
=====================================

Run slice-8 takes the slice outline frozen at RTL freeze, 112.644 x 163.620 um (core 110.484 x 161.460 um, 17,839 um2), in place of 109.782 x 159.3 um.
At the first placement the flow reports ``Design area 9473 um^2 53% utilization``.

Clock tree
----------

With a hold margin of 15 ps the repair after the tree ran out of buffers::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 7774 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

-9.3 ps were left on a scan input of the result buffer.
The margin went back to 10 ps, where the repair inserted 5,761 hold buffers.
Global and detailed routing then ended with 0 router violations.

ECO
---

The scripted ECO stopped three times before it finished:

* ``[WARNING DPL-0006] Site aligned check failed (1). clkbuf_leaf_28_clk_regs``: the three SRAMs were the only loads of one leaf, so the leaf's own buffer was the one moved to them, and it was then locked with the unchanged cells. It is now legalized with the new cells.
* ``[ERROR DRT-1231] Pin u_results.header_q\[0\]\[8\]$_DFFE_PP_/SE does not have access point``, on a cell the ECO had not touched. Taking the wires off that cell's nets, and padding every new cell by a site, each gave the same error in the next route.
* With the cell itself moved by the legalizer to another site, its nets routed again globally and in detail, the route went through.

The router of that last pass stopped at its 64th iteration with 113 violations (82 metal spacing, 26 shorts, 3 end-of-line keep-outs, 1 end-of-line spacing, 1 cut short, spread over the slice), because the pass after the DRT-1231 stop began from a half-routed state (6,390 violations in its first iteration).
The sign-off's own routing check (opens, shorts, the technology LEF's rules) and the kit's DRC deck on 41 of the slice's 204 windows both passed on the result; the router's 113 markers are listed as a weakness.

.. list-table::
   :header-rows: 1

   * - Flow SDC with scan_en free, extracted (ps)
     - Before
     - After
   * - slow setup
     - -5.1
     - +7.4
   * - slow hold
     - +22.3
     - +23.9
   * - fast setup
     - +129.2
     - +144.4
   * - fast hold
     - -5.0
     - +4.3

The ECO added or resized 213 cells and rerouted 419 nets.

Sign-off
--------

The first sign-off run passed every check but record, whose figures were slice-7's::

   SIGNOFF FAIL rtu_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals
   fail core_area_um2: 17839, recorded as 16912 (within 338)

Its figures: setup slack 74.8 ps, hold slack 4.3 ps, 35,979 cells at synthesis, 42,922 placed cells, 5,889.6 um2 of cells, utilization 57.2% after routing, 250,420 um of wire, 30.1 mW on the workload, IR drop 0.32%, clock latency 243 ps, skew 58 ps, clock slew 51.0 ps, router violations 0 as the sign-off counts them.
The run with ``--record`` followed.
