Top run top-2: L-shaped floorplan and spine congestion
======================================================

top-2 placed the top level with a placeholder slice abstract of the current slice outline (109.782 by 159.3 um, ports on the south edge).
The die, 711.99 by 360.99 um, follows from the slice size, with 10.314 um channels and a spine of 40.23 um.
The notch carries a placement blockage and an obstruction on every routing layer.

At placement (SS, ideal clock) WNS was +14.1 ps and hold +30.1 ps.
The worst register-to-register path ran from a result FIFO to the allocator (+22.5 ps).
Global placement diverged twice and went back to its best snapshot (GPL-0998), and routability mode inflated cells by 39.5%.

A global route on M2 to M7 ended with no overflow after 11 extra iterations and 1.07 m of wire.
Horizontal nets crossing the spine were counted at six places:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 60
     - 170
     - 280
     - 390
     - 500
     - 610
   * - nets
     - 521
     - 1,054
     - 1,156
     - 913
     - 727
     - 480

Against about 1,880 usable horizontal tracks this is 56% west of the junction and 61% at it, below the plan's 64%.
The run covers design review row R8 at global route before the clock tree.
