Top run top-11: global routing at a 40 um spine
===============================================

top-11 ran the frozen RTL (53638f1, crossbar register) with the flow of ce8b99e through the clock tree and into global routing.
After the tree and its repair, setup at SS was -144 ps, all of it on the slice chain starts, for example ``scan_in[31]`` to ``u_slice7/scan_in[3]`` over about 700 um against the 530 ps input budget.
The slices' first scan flops check these paths in mode func as well, so the chain starts got the same AND with ``scan_en`` as the chain ends.
The repair placed 11,755 hold buffers and left -79 ps on the scan links.

Global routing did not converge.
It was stopped at extra iteration 19 of 30 after 40 minutes, each iteration slower than the one before.
The congestion report of iteration 15 read::

   violation type: Horizontal congestion
   comment: capacity:16 usage:19 overflow:3
   bbox = (357.3900, 186.3900) - (357.9600, 186.9600) on Layer -

and summed over all entries:

.. list-table::
   :header-rows: 1

   * - Region (um)
     - Direction
     - Overflow
   * - x 360 to 400, y 160 to 200 (spine east of the junction)
     - horizontal
     - 1,964
   * - x 360 to 400, y 120 to 160 (slice 5's port edge)
     - horizontal and vertical
     - 1,169
   * - x 320 to 360, y 160 to 200
     - horizontal
     - 257
   * - x 200 to 240, y 160 to 200
     - horizontal
     - 168
   * - all
     -
     - 3,755

The buses of slices 5 to 7 meet the top column at that corner, and the spine there also held the crossbar, closest-hit and result FIFO cells at 55% to 63% density, with their hold buffers.
A partial placement blockage of 33% over the spine made global placement diverge (HPWL up twentyfold), so it was dropped.
The spine was widened to 60 um instead (Rufiji-RTU specification, section Spine width), which is run top-12.
