Slice run slice-1: first placement at full size
===============================================

The first full-size slice went through synthesis, floorplan and placement with the committed hooks.
Synthesis gave 35,982 cells and 5,743 flops.
The outline was derived from the synthesized area at 53% utilization (cells and SRAMs over the core) at the plan's aspect of 1.46, giving a die of 109.296 by 158.76 um.

The three SRAMs were placed upright along the north edge, R0, MY and R0 from the west, with an 8 um channel on the west side and a 16 um shared channel, read-data ends facing the tester.
All 5,743 flops were swapped for SDFHx1 after the floorplan and stitched into four chains of 1,435 and 1,436 flops after global placement.

Placement reported::

   Design area 9471 um^2 56% utilization.
   repair_design: 1541 buffers (378 slew, 70 capacitance violations, mainly scan_en)

.. list-table::
   :header-rows: 1

   * - Path group at 3_place (SS, ideal clock)
     - Slack (ps)
   * - scan_en to SE (flow only, constant in sign-off)
     - +68.6
   * - register to register
     - +118.7
   * - inputs / outputs
     - +174.9 / +225.4
   * - SRAM read / write
     - +865 / +553

A global route on this database had no overflow and used 22% of the resources (M2 31%, M3 38%).
The run showed that the floorplan is routable and that the tester meets timing at placement, so the outline was kept and computed by a script from then on.
