Top run top-10: the first top clock tree
========================================

top-10 took the top of commit 87c3f12 from synthesis to the clock tree, with repair at the slow and fast corners and the slice views of each.
The scan stitch now puts an AND with ``scan_en`` at each of ``scan_out[0..31]``, and the floorplan check follows all 36 chains through it.

The tree builder kept the eight slice clock pins and the 57 clock gates on a macro tree of their own, balanced to the slices' insertion delay from their Liberty views (186 to 294 ps at SS).
The register tree then had 9 buffer levels, and the top's registers were clocked 724 to 873 ps after the clock port at SS (placement parasitics).
Timing repair after the tree stopped on the hold of the scan links::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 14994 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst hold was -178 ps at ``u_allocator.g_slice[7].match_data_q[15]`` SI, with TNS -143 ns, and the scan inputs' hold checks hold in mode func too, since ``scan_en`` does not disable them in the flip-flop's view.

Trees built on the placed database alone (no repair, estimated parasitics, SS) gave:

.. list-table::
   :header-rows: 1

   * - Tree
     - Top registers (ps)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - stock, BUFx24 only
     - 724 to 873
     - -464
     - -193
   * - slice clock pins left off
     - 507 to 616
     - -390
     - -118
   * - BUFx12 leaves
     - 732 to 879
     - -443
     - -192
   * - BUFx12 leaves, no insertion delay
     - 461 to 776
     - -310
     - -255

The worst setup path in every tree was the enable of a closest-hit clock gate.
The gate is clocked ahead of its 129 registers by its gated branch (about 285 ps), and its enable came at the end of a cycle that began with about 300 ps of spine wire from the allocator's match register, then the crossbar and the distance compare.
No tree setting can recover that, so the crossbar output is now registered beside the closest-hit registers, and the allocator keeps only which FIFO entry it took (Rufiji-RTU design review, row G).
The result latency is 6 cycles, the limit.
The repair after the tree now frees the hold delay cells (HB*) and bounds setup repair to the worst quarter of the failing endpoints.
