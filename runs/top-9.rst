Top run top-9: placement with the routed slice's views
======================================================

top-9 is the first top run on the slice's own abstract and timing view, written from the routed slice after its hold ECO (one corner a session, from the constraints without ``set_driving_cell``).
It ran synthesis, floorplan and placement with the committed settings and four closest-hit registers per lane.
The top synthesized with the slice as a black box to 60,218 cells.

Global placement diverged once and went back to its best snapshot, as in every earlier top run.
The scan stitch gave chains 32 to 34 of 3,923 flops (7.2 to 8.3 mm of links) and chain 35 of the 86 reg_clk flops.
The floorplan check passes every item, including channels of 10.31 um, the notch blockages and all 36 chains, and SLVT cells are 7.5% of 61,474.

Timing at placement (SS, ideal clock, placement parasitics, mode func) read::

   worst slack max -33.30
   tns max -124.10
   worst slack min -3.32

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Cause
   * - ``scan_out[28]``, ``scan_out[29]``
     - -33.3, -31.5
     - slice 7's last chain flop to the west edge, about 700 um through seven buffers, against the 530 ps output budget of mode func
   * - ``u_allocator.g_slice[7].match_data_q``
     - -31.1
     - a result FIFO placed near its own slice feeds the allocator register across the spine

The miss is 2.8% of the period, within the 5% that the trial netlist allows before the clock tree and timing repair.
Not run on this database: clock tree, timing repair, routing.

.. image:: top_place.png
   :width: 600
