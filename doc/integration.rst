============================
Rufiji-RTU integration notes
============================

Rufiji-RTU is delivered as two hardened levels.
The slice ``rtu_slice`` is placed eight times inside the top ``rufiji_rtu``, and the top is placed once in each of the twelve shader cores, around the core's L1 and texture block.
The ports, formats, transfer rules and reset behaviour are specified in Rufiji-RTU interface, and the floorplan in Rufiji-RTU specification, section Floorplan.

The figures in these notes come from run slice-10, the slice signed off with the rebudgeted port set, and from run top-15 after its three ECO rounds, which was built against the views of slice-10, except where a passage names the release build (runs slice-11 and top-16, runs/top-16.rst; runs slice-13 and top-18, runs/top-18.rst).
The slice's power, IR drop and insertion delay are those of slice-15, the release build's slice since commit 5a0d5da, whose sequencer frames queue entries by counting; its outline, pins and straps are those of every slice since RTL freeze.
The queue SRAM ``fakeram_256x128`` has a typical view only, and its power is taken at 3 mW per macro as the specification states.
The power and IR-drop figures below are therefore estimates.

Hand-off views
==============

``make handoff`` (section Building the hand-off) is to build these views from the final databases of both levels. It has not yet run on the release build, whose top is not yet signed off; its one run so far collected the views of runs slice-10 and top-15 (runs/views-check.rst).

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
     - abstract with obstructions over the L on every layer and the notch left free; its SIZE is the bounding rectangle
   * - Liberty
     - timing model, one file each for SS, TT and FF
     - timing model, one file for SS and one for FF
   * - Netlist
     - Verilog after scan insertion and ECOs
     - Verilog after scan insertion and ECOs, with the slice as a module
   * - SPEF
     - one extraction, which serves SS, TT and FF (see below)
     - one extraction, which serves SS, TT and FF, without the slice's inside
   * - SDC
     - one file for mode func and one for mode shift
     - one file for mode func and one for mode shift

The eleven other shader cores are to use the same slice views and the same top, once the release build is signed off.
The slice views are valid in both orientations used here (R0 and MX; the hand-off's abstract states SYMMETRY X, section Outline and orientation), and its one set of port budgets is set for the worst of the eight placements of this floorplan; in run top-15, ``qw_credit`` of ``u_slice7`` missed it by 0.018 ns (section Slice port budgets against flat timing).
A core that places the unit in another outline must keep each slice within the wire lengths of Rufiji-RTU specification, section Port budgets.

Building the hand-off
---------------------

The views above exist once ``make handoff`` has run, which it has not yet done on the release build: the target (mk/handoff.mk) collects the views from the final databases of both levels into build/handoff/, with the slice in rtu_slice/ and the top in rufiji_rtu/.
The flow's stage targets build what is missing first, and a missing file stops the target.
``make handoff HANDOFF_BUILD=DIR`` collects them from finished runs in DIR and runs no flow stage, but it writes the top's Liberty views and abstract in DIR (``make top-views``) where their stamps are not current.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - File
     - ``rtu_slice``
     - ``rufiji_rtu``
   * - GDS, netlist, SPEF
     - 6_final.gds, 6_final.v and 6_final.spef of the slice's finish stage
     - the same files of the top's finish stage
   * - LEF
     - written by flow/rtu_slice/views.tcl in its SS session
     - written by flow/rufiji_rtu/views.tcl in its SS session
   * - Liberty
     - SS, TT and FF, by flow/rtu_slice/views.tcl (``make slice-views``)
     - SS and FF, by flow/rufiji_rtu/views.tcl (``make top-views``), each against the slice view of its corner
   * - SDC
     - constraints/rtu_slice_func.sdc and rtu_slice_shift.sdc
     - constraints/rufiji_rtu_func.sdc and rufiji_rtu_shift.sdc

The top's LEF has the die's bounding rectangle as its SIZE (727.812 x 389.61 um, run top-15). The database holds the notch as a placement blockage with an obstruction on every routing layer, so the abstract writer covers the whole rectangle; flow/rufiji_rtu/views.tcl then cuts each such obstruction to the L (the band below the notch and the column west of it), so that the notch, from x = 358.884 um and y = 224.91 um to the die's north-east corner, is free for the L1 and texture block. A tool that takes a macro's SIZE as its placement outline must be allowed to overlap the notch. This was run on top-15's final database (development run); the LEF read back into OpenROAD with 28 obstruction rectangles.
ORFS extracts ASAP7 with one process corner (rcx_patterns.rules), so each level has one SPEF, and it serves SS, TT and FF alike.
Each Liberty view is written in an openroad session that loads only its own corner, from the level's functional SDC without set_driving_cell and with ``scan_en`` free, so that one view serves both modes.
The SDC files read the sign-off procedures of /opt/signoff/sdc.tcl for their port budgets, so the chip's timing setup must provide that file or replace ``at_mean_arrival``.
build/handoff/MANIFEST.tsv lists every file with its size, SHA-256, the stage that made it, its corners and the commit of the checkout (``git describe --always --dirty --abbrev=12``).

``make views-check`` times each Liberty view against its own level's netlist and SPEF at the view's corner (scripts/check_views.tcl), with the top's netlist bound to the slice view of the same corner.
It compares clock-to-output delays, late and early, and setup and hold at every input, port by port, and fails when any of them differs by more than 5 ps.
Its tables are in build/handoff/check/.
It has run on the views of runs slice-10 and top-15 only, which fail it at every corner, mostly on the optimistic side at the level above, since write_timing_model leaves the derates out of the setup and hold figures and takes every output arc from its latest path (runs/views-check.rst).
Since commit 4945870 both levels write their views through flow/scripts/view_timing.tcl, which puts the derated netlist's setup and hold figures into the view and moves each output arc to the netlist's arrival at the SDC's load: the latest path in the SS view, which serves setup, and the earliest in the TT and FF views, which serve hold.
On the slice views of the release build, scripts/check_views.tcl, run outside ``make views-check``, finds every setup and hold figure and the served side of every output in agreement to 0.00 ps; the other side of each output does not, by up to 27.7 ps at SS (early side, qw_credit) and 23.6 ps at TT (late side, qw_credit), since a view holds one arc per output (runs/top-16.rst, section Views of the slice).
So the SS view is late on the early side of the slice outputs, which matters for hold at SS, and the TT and FF views are early on their late side, which matters for setup at those corners.
Until the views pass, hold and setup across the slice boundary are judged by flat timing (``make flat``), not by the views.

Slice abstract
==============

The slice holds a batch queue and a tester, and its abstract is placed at eight positions in the top.

Outline and orientation
-----------------------

The slice is a rectangle of 112.644 um by 163.620 um (18,431 um²), with its core inset by 1.08 um on every side.
The outline was fixed at RTL freeze from the placed slice at 53% utilization, and the sign-off holds the slice to that area (Rufiji-RTU specification, section RTL freeze).

The slices stand in two rows, one on each side of the spine, with all port edges facing the spine.
The positions are those of run top-15, given as the lower-left corner of each placed outline.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 16 28

   * - Instance
     - Row
     - x (um)
     - y (um)
     - Orientation
     - Port edge
   * - ``u_slice0``
     - upper
     - 0.864
     - 224.910
     - R0
     - south, on the spine
   * - ``u_slice1``
     - upper
     - 123.552
     - 224.910
     - R0
     - south, on the spine
   * - ``u_slice2``
     - upper
     - 246.240
     - 224.910
     - R0
     - south, on the spine
   * - ``u_slice3``
     - lower
     - 0.864
     - 1.080
     - MX
     - north, on the spine
   * - ``u_slice4``
     - lower
     - 123.552
     - 1.080
     - MX
     - north, on the spine
   * - ``u_slice5``
     - lower
     - 368.928
     - 1.080
     - MX
     - north, on the spine
   * - ``u_slice6``
     - lower
     - 491.616
     - 1.080
     - MX
     - north, on the spine
   * - ``u_slice7``
     - lower
     - 614.304
     - 1.080
     - MX
     - north, on the spine

MX mirrors the slice about its horizontal axis.
Each pin keeps its x, and the pins of the two slices in one column line up across the spine.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Orientation
     - Status
   * - R0, MX
     - Used and signed off in this floorplan.
       The top's power grid script joins slices in these two orientations only, and the project's floorplan check expects R0 in the upper row and MX in the lower row.
   * - MY, R180
     - Not used and not run through the flow.
       They reverse the pin order along the port edge, and a pin would no longer line up with the same pin of the other row.
       The grid script and the floorplan check would reject them.
       The timing views themselves do not depend on the orientation.
   * - R90, R270, MXR90, MYR90
     - Not valid.
       The M5 signal pins and the M6 supply straps would run against the preferred direction of their layers.

The abstract that the flow writes carries no SYMMETRY statement.
OpenROAD places it in MX without one, but a tool that follows the LEF rule for a macro without SYMMETRY allows R0 only, and needs SYMMETRY X for the lower row.
The hand-off's copy of the abstract therefore states SYMMETRY X after its SIZE (mk/handoff.mk), and the target stops if the abstract has no SIZE line or already a SYMMETRY statement.
The flow's own abstract stays as it is, since the top is built against it; OpenROAD read the edited copy of slice-10's abstract back with symmetry X set (development run).

Slice pins
----------

All 535 signal pins are on M5 at the south edge of the R0 outline (y = 0).
Each pin is 0.024 um wide and 0.084 um deep, and the pins of a group stand at a pitch of 0.096 um.
The groups follow the data flow along the edge, from west to east.
The positions are the pin centres in the abstract of slice-10.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Group
     - Ports, west to east
     - x on the port edge (um)
   * - Queue write
     - ``qw_valid``, ``qw_data[0]`` to ``qw_data[383]``, ``qw_credit``
     - 8.460 to 45.420
   * - Reset and clock
     - ``rst_n``, ``clk``
     - 55.212 and 55.308
   * - Result
     - ``res_ready``, ``res_valid``, ``res_data[0]`` to ``res_data[135]``
     - 59.724 to 72.876
   * - Scan
     - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 93.516 to 94.284

The supply pins are on M6 only.
In the abstract of slice-10, VDD and VSS have 30 straps each, 0.288 um wide and 5.4 um apart, across the core width from x = 1.08 um to x = 111.564 um, with each VSS strap 0.384 um below its VDD strap.

Halo, channels and routing over the slice
-----------------------------------------

The slice owns M1 to M6, which its abstract obstructs over the outline.
The top's signals cross a slice only on M7, which runs vertically, and M8 and M9 carry the power mesh over it.
The top's clock nets are routed on M4 to M7 and cross a slice on M7 only.

The top's standard-cell rows keep a halo of 1 um from each slice outline.
Slices in one row stand at a column pitch of 122.688 um, which is the slice width and 10 um rounded up to a step of 0.432 um.
That step is the common grid of the placement sites (0.054 um) and of the M5 tracks that the slice pins sit on, and each slice origin must stay on it.
The plain channels between neighbouring slices are then 10.044 um, and they must stay between 10 um and the specification's limit of 12 um.
The two rows stand at least 60 um apart, because the top's horizontal buses and the logic at the junction need that spine (Rufiji-RTU specification, section Spine width).
On the row grid of 0.27 um the spine is 60.210 um.

Power and IR drop
-----------------

The top's grid joins each slice's M6 straps from M9 through stacked vias, wherever an M9 strap crosses an M6 strap of its net.
Each stack has at most four by four cuts at a cut pitch of 0.114 um, and the kit's wide M6 to M7 power via is not used there, because its bar cuts overlap at this pitch.
The top's M8 straps also run over the slices and are joined to M9, so that current spreads sideways above a slice and not only in its M6.

The static IR-drop limit of 3% per rail is shared between the levels, because a slice's rails hang from the top's mesh.
The slice takes 1%, from its M6 supply pins to its rails, and the top takes 2%, from the bumps to the slice M6 pins.
Because the slice's share was analysed with all M6 pin shapes held at the ideal supply, a grid that feeds the straps more sparsely than the top's must carry the difference within its share.

.. list-table:: Slice power and IR drop, sign-off of run slice-15 (estimates)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - IR drop, VDD
     - 0.30% (2.1 mV)
   * - IR drop, VSS
     - 0.33% (2.31 mV)
   * - Power, mode func, TT
     - 30.07 mW, with the activity of the slice testbench's stream run and without glitch power

Slice-10 read 0.37% and 0.34% and 30.05 mW.

Clock pin
---------

``clk`` enters the slice at x = 55.308 um on the port edge and drives the slice's clock tree.
The slice's Liberty views give the insertion delay from that pin to the slice's clock sinks as the min and max clock tree path of pin ``clk``.
The rise values of the views of slice-15 are listed below.

.. list-table:: Slice insertion delay, views of slice-15
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner (view)
     - Min clock tree path
     - Max clock tree path
     - Midpoint
   * - SS (``rtu_slice_slow``)
     - 191.9 ps
     - 266.0 ps
     - 228.9 ps
   * - FF (``rtu_slice_fast``)
     - 125.8 ps
     - 184.8 ps
     - 155.3 ps

The project's clock-pin check takes the midpoint as the slice's insertion delay.
It requires that the slice's flops, at the pin's arrival plus that midpoint, lie within 5% of the period (58.8 ps) of the mean clock arrival at the top's registers.
The sign-off of slice-15 reads a mean clock latency of 241.4 ps at SS and 154.6 ps at FF at the slice's 5,747 clock pins (mode func; slice-10 read 242.3 and 155.2 ps).
The views of slice-10 gave maxima of 339.2 ps at SS and 239.1 ps at FF, and midpoints of 264.9 and 183.8 ps.

Port budgets
------------

All eight instances share one set of port budgets, held in the slice's constraints.
The delays are given against the mean clock arrival at the slice's registers.
All inputs are driven by ``BUFx4_ASAP7_75t_L`` and all outputs carry 4 fF, with derates of 5% (10% on the SRAM cells), and a clock uncertainty of 35 ps for setup and 10 ps for hold.

The first set left 55% of the 1,176 ps period (647 ps) outside the slice on all ports, with no external hold time.
It was rebudgeted once, from the flat timing of run top-13 after its ECO stage with slice-8 (the first-set columns of the table in section Slice port budgets against flat timing).
A group whose worst outside part over the eight placements, plus 30 ps, exceeded 647 ps took that sum rounded up to 5 ps.
A group whose outside part fell below zero at hold took that amount plus 15 ps as an external hold time, which the constraints set as a negative minimum output delay.

.. list-table:: Rebudgeted port set (mode func)
   :header-rows: 1
   :widths: 20 10 14 15 11 30

   * - Group
     - Direction
     - Outside, setup
     - Hold
     - Inside
     - Derivation from top-13
   * - ``qw_valid``
     - in
     - 647 ps
     - 0
     - 529 ps
     - worst 336 ps (slice 5), first set kept
   * - ``qw_data``
     - in
     - 770 ps
     - 0
     - 406 ps
     - worst 738 ps (slice 7), 738 + 30 = 768 ps
   * - ``res_ready``
     - in
     - 647 ps
     - 0
     - 529 ps
     - worst 456 ps (slice 6), first set kept
   * - ``rst_n``
     - in
     - 647 ps
     - 0
     - 529 ps
     - worst 541 ps (slice 7), first set kept
   * - ``qw_credit``
     - out
     - 647 ps
     - 0
     - 529 ps
     - worst 561 ps (slice 7), first set kept
   * - ``res_valid``
     - out
     - 840 ps
     - external hold 21 ps
     - 336 ps
     - setup worst 807 ps (slice 7), 807 + 30 = 837 ps.
       Hold worst -6 ps (slice 4), 6 + 15 = 21 ps.
   * - ``res_data``
     - out
     - 647 ps
     - external hold 19 ps
     - 529 ps
     - setup worst 449 ps (slice 7), first set kept.
       Hold worst -4 ps (slice 4), 4 + 15 = 19 ps.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 647 ps
     - 0
     - 529 ps
     - first set

In mode shift all slice ports have 4 ns outside and a minimum delay of 0 against the 10 ns clock.
Every slice port except ``res_ready`` is registered at its pin, so the inside part holds little more than the wire between pin and register.
``res_ready`` enables the slice's output register and result buffer directly.

Top level
=========

Outline and notch
-----------------

The top is an L inside a die of 727.812 um by 389.610 um, with its core from (0.864, 1.080) to (726.948, 388.530) um.
The width takes six slice columns at the column pitch and a margin of 0.864 um on each side, 5 × 122.688 + 112.644 + 2 × 0.864 = 727.812 um.
The height takes two slice rows, the spine and a margin of 1.08 um at each end, 2 × 163.620 + 60.210 + 2 × 1.080 = 389.610 um.

The notch in the northeast corner is the L1 and texture block.
It starts at x = 358.884 um, the east edge of slice 2 and of the top column below it, and at y = 224.910 um, the lower edge of the upper row, and reaches the east and north edges of the die.
It is 368.928 um by 164.700 um.
The notch has no rows, a placement blockage, and an obstruction on all routing layers.
The L itself covers 222,800 um².
The top column, which has the outline of a slice, runs from x = 246.240 um to x = 358.884 um in the lower row, and the spine from y = 164.700 um to y = 224.910 um.
The junction, where the spine meets the notch corner, holds the result FIFOs, the allocator, the crossbar, the closest-hit registers and completion.

Top-level pins
--------------

The signal pins are on the two parts of the die edge that no slice occupies.
The link, clock and reset pins are on the south edge under the top column, and the register port and scan pins on the west edge of the spine.
South-edge pins are on M5 and west-edge pins on M4, each 0.024 um by 0.084 um.
The positions are the pin centres in the final database of run top-15.

.. list-table::
   :header-rows: 1
   :widths: 10 18 46 8 18

   * - Edge
     - Interface
     - Ports, in order
     - Layer
     - Position (um)
   * - south
     - traversal link
     - ``trv_valid``, ``trv_data[0]`` to ``trv_data[383]``, ``trv_ready``
     - M5
     - x 260.364 to 297.324
   * - south
     - clock and reset
     - ``clk``, ``rst_n``
     - M5
     - x 315.852 and 315.948
   * - south
     - closest distance
     - ``dist_ready``, ``dist_valid``, ``dist_data[34:0]``
     - M5
     - x 318.348 to 321.804
   * - south
     - hit record
     - ``hit_ready``, ``hit_valid``, ``hit_data[135:0]``
     - M5
     - x 321.900 to 335.052
   * - west
     - scan
     - ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - M4
     - y 167.436 to 174.348
   * - west
     - register port
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - M4
     - y 207.468 to 215.532

The supply pins are the top's M9 straps, 1.8 um wide at a pitch of 6.0 um with VDD and VSS alternating, and the chip grid connects to the unit on M9.

Port timing
-----------

The constraints of mode func give these delays outside the unit.
Each delay is taken against the mean clock arrival at the unit's registers on the port's clock, at each corner.
All inputs are driven by ``BUFx4_ASAP7_75t_L``.
The minimum input and output delays are 0, so an input may change no earlier than the clock edge at the unit's registers, and an output holds its value only until that edge.
Both clocks have an uncertainty of 35 ps for setup and 10 ps for hold, with derates of 5%.

.. list-table:: Port timing in mode func
   :header-rows: 1
   :widths: 18 42 10 12 18

   * - Interface
     - Ports
     - Clock
     - Delay outside
     - Output load
   * - Traversal link
     - ``trv_valid``, ``trv_data`` in, ``trv_ready`` out
     - ``clk``
     - 530 ps
     - 4 fF
   * - Closest distance
     - ``dist_valid``, ``dist_data`` out, ``dist_ready`` in
     - ``clk``
     - 530 ps
     - 4 fF
   * - Hit record
     - ``hit_valid``, ``hit_data`` out, ``hit_ready`` in
     - ``clk``
     - 640 ps
     - 8 fF
   * - Core reset
     - ``rst_n`` in
     - ``clk``
     - 530 ps
     -
   * - Register port
     - ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 4 ns
     - 4 fF
   * - Scan, chains 0 to 34
     - ``scan_en``, ``scan_in[34:0]`` in, ``scan_out[34:0]`` out
     - ``clk``
     - 530 ps
     - 4 fF
   * - Scan, chain 35
     - ``scan_in[35]`` in, ``scan_out[35]`` out
     - ``reg_clk``
     - 4 ns
     - 4 fF

In mode func ``scan_en`` is held at 0.
In mode shift ``scan_en`` is held at 1, both clocks run at 10 ns, and all ports have 4 ns outside with a minimum of 0, with chain 35 on ``reg_clk`` as in mode func.
The paths between ``reg_clk`` and ``clk`` in both directions are bounded to one core period (1.176 ns) without clock latency and have no hold check, in both modes, because the register port crosses through a four-phase handshake (Rufiji-RTU specification, section Register port crossing).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - Mode func
     - Mode shift
     - Notes
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - core clock of the top's registers and the eight slices
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - register port, asynchronous to ``clk``

In mode func ``clk`` must run at least five times as fast as ``reg_clk``, because the register port relies on it after a register-port reset (Rufiji-RTU interface, section Register-port reset).
The traversal link budgets assume that traversal sits at the elbow on the same core clock tree as the unit.
If the chip derives ``reg_clk`` by division, the unit must receive the divided clock itself, or a phase of it, at the pin, and not a core clock with an enable.
The insertion delay of ``clk`` is given in section Clock distribution.

Resets
------

``rst_n`` must be synchronous to ``clk`` and ``reg_rst_n`` synchronous to ``reg_clk``, both active low.
Both act as synchronous resets.
The unit has no reset synchronizer, and each reset must come from a synchronizer in its clock domain on the chip.
Each reset can be asserted alone, in any cycle, for one cycle of its clock or more, and no port accepts or acknowledges a transfer while the logic behind it is in reset.
The full rules are in Rufiji-RTU interface, section Resets.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect at the ports
   * - ``rst_n`` alone
     - Every leaf in flight is discarded, and no hit record or distance is sent for it.
       ``trv_ready``, ``hit_valid`` and ``dist_valid`` are 0 until the top leaves reset, 8 further cycles after ``rst_n`` is first sampled high, and ``trv_ready`` rises 8 to 10 cycles after that edge, with the link empty.
       CTRL, STATUS and the counters return to their reset values.
       The register port sees the reset as a delay.
       A request served before it completes with its own data, one not yet served is served once afterwards, and ``reg_ack`` never rises while the core is in reset.
   * - ``reg_rst_n`` alone
     - ``reg_ack`` and the port's request level fall, and nothing in the ``clk`` domain changes.
       An access pending at the reset is performed once or not at all and is not acknowledged, so the host must read back to learn its outcome.
       The port starts no new request until the core's acknowledge of the old one has fallen.
       A request that the host still holds after the reset is taken as a new one and can be performed a second time.

Traversal must treat a leaf without a returned distance as lost.
After a core reset the first header of each lane starts a ray whether or not its ray-start bit is set.

Scan chains
-----------

The unit has 36 chains, with inputs on ``scan_in`` and outputs on ``scan_out``.
Chain 4s + j is chain j of slice s, for s from 0 to 7 and j from 0 to 3, and the chains of a slice are the same in all instances.
Chains 32 to 34 hold the top's ``clk`` registers and chain 35 holds the ``reg_clk`` registers alone.
Because the chains link the flops through their inverting outputs (QN), a chain can deliver the complement of the bits shifted in.
The lengths and polarities below were traced by the project's scan test on the routed netlists of top-15 and slice-10.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chains
     - Clock
     - Flops per chain
     - ``scan_out`` against ``scan_in``
   * - 4s, 4s + 1, 4s + 2
     - ``clk``
     - 1,436
     - not inverted
   * - 4s + 3
     - ``clk``
     - 1,435
     - inverted
   * - 32, 33
     - ``clk``
     - 3,929
     - inverted
   * - 34
     - ``clk``
     - 3,927
     - inverted
   * - 35
     - ``reg_clk``
     - 86
     - not inverted

The chains hold 57,815 flops, 5,743 in each slice and 11,871 in the top.
A shift runs in mode shift (section Port timing), where ``scan_en`` at 1 also opens the clock gates.
The scan test drives both clocks from one source, holds both resets high, and at each falling edge compares ``scan_out`` and then changes ``scan_in``.
A bit reaches ``scan_out`` after as many rising edges as its chain has flops, and loading or unloading all chains takes 3,929 shift cycles.
In run top-15 the test shifted 8,131 cycles through all 36 chains without an error.

Power
-----

.. list-table:: Power in mode func at TT, run top-15 (estimates)
   :header-rows: 1
   :widths: 30 20 50

   * - Part
     - Power
     - Notes
   * - Unit
     - 263.5 mW
     - the top's activity from the testbench workload run, without glitch power
   * - Eight slices
     - 240.4 mW
     - each slice at the 30.05 mW of slice-10, with the activity of the slice testbench's stream run
   * - Top's cells
     - 23.1 mW
     - internal 13.3 mW, switching 9.6 mW, leakage 0.17 mW; the clock network takes 9.2 mW of the 23.1 mW

IR drop
-------

The top's drop was analysed with the chip's supply bumps as the only sources: a 45 um array over the block with VDD and VSS alternating as on a checkerboard, each 16 um pad feeding the M9 straps of its rail under it at three points.
Bumps over the notch belong to the L1 and texture block and are not counted, which leaves 56 bumps and 492 feed points per rail (scripts/bump_sources.tcl on the floorplan, as listed in the top's sign-off configuration).
The figure holds only for a bump plan at least as dense as that array.

.. list-table:: Static IR drop per rail (estimates)
   :header-rows: 1
   :widths: 34 12 27 27

   * - Level
     - Limit
     - VDD
     - VSS
   * - Top, run top-15
     - 2%
     - 1.97% (13.8 mV, worst over ``u_slice6``)
     - 1.94% (13.6 mV, worst over ``u_slice7``)
   * - Top and slice-10 added
     - 3%
     - 2.34%
     - 2.29%

Clock distribution
==================

The unit has one core clock pin, ``clk``, on the south edge under the top column.
From it the tree builder makes the tree of the top's registers, and the eight slice clock pins get a scripted distribution of their own, which is built before that tree (Rufiji-RTU specification, section Power and clock).

The slice pins stand in six columns at the column pitch, symmetric about the junction, 60.210 um apart across the spine.
The root buffer (``BUFx24``) sits in the middle of the spine at the junction, at x = 362.892 um (clock tree stage of top-16), midway between the outer pin columns.
Every pin is reached over six buffers, each driving half a column pitch (61.344 um) of spine wire, and the last of them, the leaf, drives a 10 um stub to its pin.
A column with one slice has a dummy leaf where the second pin would be, so that all branch buffers see the same load.
The root's input joins the built tree at the net whose arrival puts the slices' flops nearest the mean clock arrival at the top's registers, at SS and FF, with the slice's insertion delay taken from its Liberty views (section Clock pin).
Because the distribution and the slice's own tree are longer than the top's tree, the top's tree is then delayed behind that net by ``BUFx12f`` buffers until the offsets stop improving.
Clock nets are routed on M4 to M7.

For the chip, the unit's clock is the pin ``clk``, and all port budgets are taken against the mean clock arrival at the unit's registers.
The chip's clock tree must therefore deliver ``clk`` to the unit earlier than to the traversal and register-file registers by the unit's insertion delay, so that those registers see the edge together with the unit's.
The arcs of the top's Liberty view include that insertion delay, and its min and max clock tree path of pin ``clk`` give it.

The insertion delay with this distribution has not yet been measured on a routed top.
The figures below are those of run top-15, which was built with the earlier tree.
There the slice pins hung from the tree builder's tree behind delay buffers that balanced them, and the third ECO round removed some of those buffers on the routed layout (record of run top-15, section ECO, third round), so the distribution is expected to change these figures.

.. list-table:: Clock arrival, sign-off of run top-15 after three ECO rounds (earlier tree)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - SS
     - TT
     - FF
   * - Mean ``clk`` arrival at the top's registers
     - 783.4 ps
     - 605.7 ps
     - 505.4 ps
   * - Mean ``reg_clk`` arrival at the top's registers
     - 71.6 ps
     - 55.0 ps
     - 45.6 ps
   * - Slice flops against the ``clk`` mean, project's clock-pin check (limit 58.8 ps)
     - -34.3 to +35.0 ps
     - not run
     - -5.4 to +80.1 ps (``u_slice5`` +66.1 ps and ``u_slice7`` +80.1 ps over)

The chip's balance of ``clk`` must be taken from the Liberty view of the release build.

Slice port budgets against flat timing
======================================

Flat timing runs both levels together, the top's and the slices' final netlists with their extractions, and measures for each slice port group and instance how much of the period the path outside the slice takes.
The table below is the latest, from run top-15 after its three ECO rounds with slice-10, in mode func.
Setup is taken at SS and hold at FF.
The setup margin is the budget less the outside part, and the hold margin the outside part less the hold budget, where an external hold time counts as a negative budget.
The slack is that of the whole flat path through the port.
The first-set columns give the margins of the first set (647 ps, hold 0) in the flat timing of run top-13 after its ECO stage with slice-8, from which the set was rebudgeted, because top-15 was not timed against the first set.
The table of the release build will replace this one.

In this run one group in one instance misses its budget.
``qw_credit`` of ``u_slice7`` takes 0.665 ns outside against 0.647 ns, 0.018 ns over, while its flat path still has 0.153 ns of setup slack.
The worst hold margin is +0.015 ns, at ``qw_credit`` of ``u_slice1``.
Two rows show a flat hold miss although their margins are met, ``res_data`` of ``u_slice1`` (-0.008 ns at a result FIFO register) and ``res_data`` of ``u_slice3`` (under 0.5 ps).
On the same FF path the top's timing with the slice view reads +3.6 ps, and the view is about 11 ps kinder there than the slice's netlist.

.. list-table:: Slice port budgets against flat timing, run top-15 after three ECO rounds with slice-10 (ns)
   :header-rows: 1
   :widths: 11 10 9 9 9 9 9 9 12 13

   * - Group
     - Instance
     - Setup outside
     - Setup margin
     - Setup slack
     - Hold outside
     - Hold margin
     - Hold slack
     - First set, setup margin
     - First set, hold margin
   * - ``qw_valid``
     - u_slice0
     - 0.326
     - 0.321
     - 0.368
     - 0.163
     - 0.163
     - 0.242
     - 0.314
     - 0.175
   * - ``qw_valid``
     - u_slice1
     - 0.235
     - 0.412
     - 0.458
     - 0.127
     - 0.127
     - 0.202
     - 0.384
     - 0.123
   * - ``qw_valid``
     - u_slice2
     - 0.242
     - 0.405
     - 0.441
     - 0.115
     - 0.115
     - 0.193
     - 0.469
     - 0.077
   * - ``qw_valid``
     - u_slice3
     - 0.290
     - 0.357
     - 0.412
     - 0.152
     - 0.152
     - 0.226
     - 0.379
     - 0.138
   * - ``qw_valid``
     - u_slice4
     - 0.204
     - 0.443
     - 0.497
     - 0.111
     - 0.111
     - 0.183
     - 0.461
     - 0.100
   * - ``qw_valid``
     - u_slice5
     - 0.278
     - 0.369
     - 0.404
     - 0.103
     - 0.103
     - 0.182
     - 0.311
     - 0.172
   * - ``qw_valid``
     - u_slice6
     - 0.264
     - 0.383
     - 0.435
     - 0.125
     - 0.125
     - 0.197
     - 0.340
     - 0.154
   * - ``qw_valid``
     - u_slice7
     - 0.248
     - 0.399
     - 0.452
     - 0.096
     - 0.096
     - 0.117
     - 0.383
     - 0.121
   * - ``qw_data``
     - u_slice0
     - 0.622
     - 0.148
     - 0.226
     - 0.178
     - 0.178
     - 0.241
     - 0.075
     - 0.182
   * - ``qw_data``
     - u_slice1
     - 0.496
     - 0.274
     - 0.363
     - 0.122
     - 0.122
     - 0.177
     - 0.116
     - 0.130
   * - ``qw_data``
     - u_slice2
     - 0.299
     - 0.471
     - 0.548
     - 0.064
     - 0.064
     - 0.053
     - 0.297
     - 0.067
   * - ``qw_data``
     - u_slice3
     - 0.613
     - 0.157
     - 0.230
     - 0.162
     - 0.162
     - 0.224
     - 0.087
     - 0.174
   * - ``qw_data``
     - u_slice4
     - 0.495
     - 0.275
     - 0.365
     - 0.109
     - 0.109
     - 0.164
     - 0.136
     - 0.139
   * - ``qw_data``
     - u_slice5
     - 0.476
     - 0.294
     - 0.325
     - 0.074
     - 0.074
     - 0.134
     - 0.100
     - 0.117
   * - ``qw_data``
     - u_slice6
     - 0.627
     - 0.143
     - 0.140
     - 0.183
     - 0.183
     - 0.246
     - -0.039
     - 0.183
   * - ``qw_data``
     - u_slice7
     - 0.651
     - 0.119
     - 0.102
     - 0.179
     - 0.179
     - 0.245
     - -0.091
     - 0.204
   * - ``res_ready``
     - u_slice0
     - 0.318
     - 0.329
     - 0.314
     - 0.159
     - 0.159
     - 0.217
     - 0.384
     - 0.127
   * - ``res_ready``
     - u_slice1
     - 0.195
     - 0.452
     - 0.433
     - 0.098
     - 0.098
     - 0.156
     - 0.433
     - 0.101
   * - ``res_ready``
     - u_slice2
     - 0.192
     - 0.455
     - 0.429
     - 0.081
     - 0.081
     - 0.140
     - 0.428
     - 0.101
   * - ``res_ready``
     - u_slice3
     - 0.219
     - 0.428
     - 0.406
     - 0.103
     - 0.103
     - 0.163
     - 0.411
     - 0.112
   * - ``res_ready``
     - u_slice4
     - 0.151
     - 0.496
     - 0.494
     - 0.064
     - 0.064
     - 0.058
     - 0.449
     - 0.095
   * - ``res_ready``
     - u_slice5
     - 0.325
     - 0.322
     - 0.274
     - 0.147
     - 0.147
     - 0.214
     - 0.294
     - 0.221
   * - ``res_ready``
     - u_slice6
     - 0.347
     - 0.300
     - 0.266
     - 0.153
     - 0.153
     - 0.216
     - 0.191
     - 0.255
   * - ``res_ready``
     - u_slice7
     - 0.361
     - 0.286
     - 0.262
     - 0.135
     - 0.135
     - 0.194
     - 0.206
     - 0.212
   * - ``rst_n``
     - u_slice0
     - 0.382
     - 0.265
     - 0.481
     - 0.191
     - 0.191
     - 0.196
     - 0.278
     - 0.191
   * - ``rst_n``
     - u_slice1
     - 0.320
     - 0.327
     - 0.552
     - 0.146
     - 0.146
     - 0.145
     - 0.326
     - 0.164
   * - ``rst_n``
     - u_slice2
     - 0.156
     - 0.491
     - 0.703
     - 0.067
     - 0.067
     - 0.062
     - 0.422
     - 0.108
   * - ``rst_n``
     - u_slice3
     - 0.358
     - 0.289
     - 0.503
     - 0.176
     - 0.176
     - 0.179
     - 0.286
     - 0.189
   * - ``rst_n``
     - u_slice4
     - 0.295
     - 0.352
     - 0.576
     - 0.126
     - 0.126
     - 0.123
     - 0.281
     - 0.186
   * - ``rst_n``
     - u_slice5
     - 0.281
     - 0.366
     - 0.580
     - 0.106
     - 0.106
     - 0.094
     - 0.254
     - 0.192
   * - ``rst_n``
     - u_slice6
     - 0.438
     - 0.209
     - 0.389
     - 0.233
     - 0.233
     - 0.233
     - 0.133
     - 0.268
   * - ``rst_n``
     - u_slice7
     - 0.467
     - 0.180
     - 0.346
     - 0.243
     - 0.243
     - 0.242
     - 0.106
     - 0.281
   * - ``qw_credit``
     - u_slice0
     - 0.105
     - 0.542
     - 0.721
     - 0.036
     - 0.036
     - 0.063
     - 0.587
     - 0.052
   * - ``qw_credit``
     - u_slice1
     - -0.002
     - 0.649
     - 0.825
     - 0.015
     - 0.015
     - 0.038
     - 0.590
     - 0.035
   * - ``qw_credit``
     - u_slice2
     - 0.235
     - 0.412
     - 0.586
     - 0.148
     - 0.148
     - 0.169
     - 0.543
     - 0.116
   * - ``qw_credit``
     - u_slice3
     - 0.131
     - 0.516
     - 0.695
     - 0.056
     - 0.056
     - 0.078
     - 0.496
     - 0.078
   * - ``qw_credit``
     - u_slice4
     - 0.051
     - 0.596
     - 0.774
     - 0.017
     - 0.017
     - 0.040
     - 0.663
     - 0.032
   * - ``qw_credit``
     - u_slice5
     - 0.376
     - 0.271
     - 0.444
     - 0.274
     - 0.274
     - 0.290
     - 0.339
     - 0.172
   * - ``qw_credit``
     - u_slice6
     - 0.519
     - 0.128
     - 0.299
     - 0.360
     - 0.360
     - 0.381
     - 0.178
     - 0.335
   * - ``qw_credit``
     - u_slice7
     - 0.665
     - -0.018
     - 0.153
     - 0.465
     - 0.465
     - 0.481
     - 0.086
     - 0.403
   * - ``res_valid``
     - u_slice0
     - 0.225
     - 0.615
     - 0.622
     - 0.122
     - 0.143
     - 0.132
     - 0.384
     - 0.145
   * - ``res_valid``
     - u_slice1
     - 0.164
     - 0.676
     - 0.701
     - 0.001
     - 0.022
     - 0.006
     - 0.447
     - -0.001
   * - ``res_valid``
     - u_slice2
     - 0.311
     - 0.529
     - 0.569
     - 0.096
     - 0.117
     - 0.091
     - 0.367
     - 0.022
   * - ``res_valid``
     - u_slice3
     - 0.322
     - 0.518
     - 0.547
     - 0.125
     - 0.146
     - 0.127
     - 0.432
     - 0.127
   * - ``res_valid``
     - u_slice4
     - 0.144
     - 0.696
     - 0.723
     - 0.017
     - 0.038
     - 0.020
     - 0.460
     - -0.006
   * - ``res_valid``
     - u_slice5
     - 0.552
     - 0.288
     - 0.327
     - 0.229
     - 0.250
     - 0.218
     - 0.143
     - 0.191
   * - ``res_valid``
     - u_slice6
     - 0.736
     - 0.104
     - 0.132
     - 0.283
     - 0.304
     - 0.278
     - -0.151
     - 0.282
   * - ``res_valid``
     - u_slice7
     - 0.804
     - 0.036
     - 0.056
     - 0.360
     - 0.381
     - 0.354
     - -0.160
     - 0.327
   * - ``res_data``
     - u_slice0
     - 0.093
     - 0.554
     - 0.784
     - 0.021
     - 0.040
     - 0.011
     - 0.501
     - 0.052
   * - ``res_data``
     - u_slice1
     - 0.154
     - 0.493
     - 0.741
     - -0.001
     - 0.018
     - -0.008
     - 0.468
     - 0.008
   * - ``res_data``
     - u_slice2
     - 0.059
     - 0.588
     - 0.836
     - 0.013
     - 0.032
     - 0.001
     - 0.593
     - 0.029
   * - ``res_data``
     - u_slice3
     - 0.113
     - 0.534
     - 0.797
     - 0.012
     - 0.031
     - -0.000
     - 0.575
     - 0.018
   * - ``res_data``
     - u_slice4
     - 0.090
     - 0.557
     - 0.795
     - 0.003
     - 0.022
     - 0.004
     - 0.550
     - -0.004
   * - ``res_data``
     - u_slice5
     - 0.203
     - 0.444
     - 0.695
     - 0.048
     - 0.067
     - 0.045
     - 0.464
     - 0.021
   * - ``res_data``
     - u_slice6
     - 0.307
     - 0.340
     - 0.567
     - 0.028
     - 0.047
     - 0.018
     - 0.263
     - 0.021
   * - ``res_data``
     - u_slice7
     - 0.355
     - 0.292
     - 0.539
     - 0.101
     - 0.120
     - 0.080
     - 0.198
     - 0.088

Flat timing of the same run gives, over all paths, these worst slacks.

.. list-table:: Flat timing, run top-15 after three ECO rounds with slice-10 (ns; estimates, since paths at the queue SRAMs rest on their typical-only view)
   :header-rows: 1
   :widths: 34 33 33

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +0.002
     - +0.008
   * - func, FF
     - +0.229
     - -0.008
   * - shift, SS
     - +0.328
     - -0.001 (``scan_in[33]`` into the top's chain)
   * - shift, FF
     - +0.662
     - +0.001

Status and what was not measured
================================

The design is not signed off.
The slice of run slice-10 gives SIGNOFF PASS with the rebudgeted port set, and so did its layout in the release build (runs slice-11 and slice-12).
Since commit 5a0d5da the release build's slice is run slice-15, whose sequencer frames queue entries by counting; it gives SIGNOFF PASS with the same port set, with ``--release`` (runs/slice-15.rst).
The views of slice-10 fail the views check (runs/views-check.rst); the release build's slice views, written by flow/scripts/view_timing.tcl since commit 4945870, agree with the netlist on every figure that each view serves (scripts/check_views.tcl, run by hand on the views of slice-15: 0.00 ps on every setup, hold and served output figure at SS, TT and FF; the side that each view does not serve is off by up to 26.7 ps at SS, 21.7 ps at TT and 17.1 ps at FF, 284 faults a corner), and they are the views for the other shader cores once the release build is signed off.
The release build's top (run top-20, against the views of slice-15) has not yet been signed off (runs/top-20.rst).
The sign-off of run top-15 after three ECO rounds passes 27 checks, setup and hold among them, and ends in SIGNOFF FAIL.
Its open items are these:

* 36 pins over the slew limit at SS (37 at FF), the worst 0.417 ns against 0.32 ns, on nets whose loads sit in one cluster far from a large driver and on one clock tree net,
* the slice clock pins at FF (section Clock distribution), which also keeps the sign-off from judging its planted clock-pin fault,
* the flat hold misses and the ``qw_credit`` margin of ``u_slice7`` above,
* its cell count, 54,876 logic cells against the ceiling of 54,000 in force at that run, which the specification has since raised to 110,000.

These were not measured:

* the unit's insertion delay and the slice clock-pin offsets with the scripted clock distribution, which no routed top has yet,
* flat timing at TT, since flat timing runs at SS and FF only,
* power at SS and FF, glitch power, and the slices' power under the unit's workload, since each slice counts with the figure of its own testbench run,
* the slice in MY, R180 or any rotated orientation,
* a capture cycle, since no test patterns have been generated and the scan test covers shifting only,
* the drop in the chip's grid up to the bumps, which is not part of the unit's 3%.
