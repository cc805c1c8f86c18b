Top bench run batch16: four closest-hit registers per lane
==========================================================

The run test=batch16 sends leaves of 12 to 16 triangles from random lanes at BATCH_MAX 16, with a ray start on about one leaf in four, and measures the rate through the triangles-tested counter.
With two closest-hit registers per lane it failed::

   FIGURE batch16_tests_per_kcycle 647.3
   BENCH FAIL ... below 660

A ray-start header waited for the ray before the previous one.
With short rays that ray's last leaf sat near the back of queues holding about 2,000 entries, the in-order link stopped for all lanes, and the slices drained and idled.
Slots and credits were never the limit (0 to 6 leaves in flight per lane).

Each lane now has four registers and each leaf slot a 2-bit ray index, so a ray start waits only for the ray three before it.

.. list-table::
   :header-rows: 1

   * - Traffic (tests per 1,000 cycles)
     - Two registers
     - Four registers
   * - test=batch16
     - 647.3
     - 666.7
   * - test=workload
     - 666.7
     - 666.4
   * - BATCH_MAX 16, ray start on every leaf (generated traffic, not kept)
     - 372.9
     - 631.4

The top grew from about 38,600 to 49,100 cells in a quick synthesis with the slice as a black box.
An independent review of the change found no fault in it.
With a ray start on three leaves in four or more the rate stays below 660.
