============================
Rufiji-RTU integration notes
============================

Rufiji-RTU is delivered as two hardened levels.
The slice ``rtu_slice`` is placed eight times inside the top ``rufiji_rtu``, and the top is placed once in each shader core, around the core's L1 and texture block.
The ports, formats and reset behaviour are specified in Rufiji-RTU interface, and the floorplan in Rufiji-RTU specification, section Floorplan.

Hand-off views
==============

The Makefile builds the views from a clean checkout with the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - ``rtu_slice``
     - ``rufiji_rtu``
   * - GDS
     - routed layout
     - routed layout with the eight slices merged
   * - LEF
     - abstract with pins on the port edge and obstructions on M1 to M6
     - abstract of the L, with the notch as an obstruction on all layers
   * - Liberty
     - timing model, one file for SS and one for FF
     - timing model, one file for SS and one for FF
   * - Netlist
     - Verilog after scan insertion and ECOs
     - Verilog after scan insertion and ECOs, with the slice as a module
   * - SPEF
     - extracted parasitics for each corner
     - extracted parasitics for each corner, without the slice's inside
   * - SDC
     - one file for mode func and one for mode shift
     - one file for mode func and one for mode shift

The eleven other shader cores use the same slice views and the same top.
The slice views are valid in both orientations used here (R0 and MX), and its one set of port budgets covers the worst of the eight placements of this floorplan.
A core that places the unit in another outline must keep each slice within the wire lengths of Rufiji-RTU specification, section Port budgets.

Clocks and resets at the boundary
=================================

``clk`` enters on the south edge.
The traversal link budgets assume that traversal sits at the elbow on the same core clock tree, with the unit's clock pin balanced against traversal's registers.
The arcs of the top's Liberty view include the insertion delay of the unit's clock tree.

``reg_clk`` enters on the west edge and is asynchronous to ``clk``.
If the chip derives it by division, the unit must receive the divided clock itself, or a phase of it, at the pin, and not a core clock with an enable.
The register-port signals are launched and captured by that clock.

In mode shift ``scan_en`` is held at 1 and both clocks run at 10 ns.
In mode func ``scan_en`` is held at 0.

``rst_n`` must be synchronous to ``clk`` and ``reg_rst_n`` synchronous to ``reg_clk``, both active low.
Each can be asserted alone, for one cycle of its clock or more.
A core reset discards all leaves in flight, so traversal must treat a leaf without a returned distance as lost and start each lane with a ray start afterwards.

Scan chains
===========

The unit has 36 chains, with inputs on ``scan_in`` and outputs on ``scan_out``.
Chain 4s + j is chain j of slice s, for s from 0 to 7 and j from 0 to 3.
Chains 32 to 34 hold the top's ``clk`` registers and chain 35 holds the ``reg_clk`` registers alone.
The chains of a slice are the same in all instances.

Power grid
==========

The top carries an M8 and M9 mesh over the whole L, and the chip grid connects to the unit on M9.
The mesh reaches each slice's M6 straps through stacked vias, and the slices' supply pins are on M6.
The static IR-drop limit is divided between the levels as in Rufiji-RTU specification, section IR drop, and the chip grid must hold its drop at the unit's M9 pins outside that share.

Sign-off status
===============

The design is not yet signed off.
Each level has a sign-off configuration, signoff/rtu_slice.toml for the slice and signoff/rufiji_rtu.toml for the top, and the project's scripts cover flat timing across both levels, the scan shift simulation through all chains, the four-state simulation and the targets that the sign-off command does not measure.
The slice passes its full sign-off run (SIGNOFF PASS), so its GDS, abstract and per-corner Liberty views can be used by the other shader cores.
The top is placed but not yet routed, and its misses are listed in signoff/pending with their figures.
The slice's hold margin at its SRAM inputs is 2.1 ps at FF, so flat timing at the top must be rerun on the final netlists before the slice views are taken as final.
