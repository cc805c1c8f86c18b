Slice run slice-7: ECO for the sign-off misses and the recorded run
===================================================================

The slice-6 sign-off run failed clock slew at one leaf, slew on one net and the missing scan-output buffers.
These were fixed in the scripted ECO stage, ahead of its timing repair:

* a BUFx2 between each chain end and its ``scan_out`` port, because the chains are stitched after the flow buffers the ports;
* the three SRAM clock pins, which ``cts_post.tcl`` hangs on one register leaf, moved behind their own BUFx12;
* ``repair_design -slew_margin 10``, which split the queue write-enable net with three buffers.

The ECO then added 206 hold buffers, rerouted 431 nets and ended with no routing violation after six iterations.

.. list-table::
   :header-rows: 1

   * - Mode func, extracted (ps)
     - Before
     - After
   * - slow setup
     - +18.5
     - +49.0
   * - slow hold
     - +17.8
     - +18.7
   * - fast setup
     - +146.9
     - +197.4
   * - fast hold
     - +5.3
     - +2.1

The sign-off run with ``--record`` passed every check but one, which failed only because the list of open items still named it::

   SIGNOFF FAIL rtu_slice (not signed off): 28 passed; failed: record
   fail pending/*: nothing fails under the pending row rtu_slice:record: remove the row

Its figures are in signoff.csv: setup slack 51.8 ps, hold slack 2.1 ps, 5,892 um2 of cells, 30.1 mW on the workload, IR drop 0.43%, clock slew 25.3 ps, skew 56 ps.
With that row removed, the next full run gave::

   SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals

The hold margin at the SRAM inputs at FF is small, because the SRAM clock buffer was added after the repair had seen the nets, so a flat run at the top can read a few ps worse.
The next round should place that buffer in ``cts_post.tcl`` so that the flow's own repair sees it.

.. image:: slice_final.png
   :width: 250
