=========================
Rufiji-RTU design review
=========================

The plan went through three independent reviews before design work, each given only the requirements and the plan.
They worked concrete cases through it and reported the faults that they could show.
Rows R1 to R8 are those faults.
Rows A to E are faults found later in rules that the design added, each with its failing case.
Row F is a fault that the top testbench found after the RTL was written, and its fix changed the architecture.
Row G is a timing fault that the first top clock tree showed, and its fix took the last spare cycle of the result path.
The changed result path was reviewed again in the same way, and no fault was found in it.
Rows H1 to H8 come from a review of the slice clock distribution (Rufiji-RTU specification, section Power and clock), given only the requirements and the plan.
Their coverage names the check that judges each on a routed top; where no routed top with the distribution exists yet, the row says so.
Rows I1 to I4 are faults that the runs of the distribution showed in the flow's own rules.
Row J is a fault of the slice RTL that a case at the slice's ports showed after RTL freeze.
All fixes are part of Rufiji-RTU specification or Rufiji-RTU interface.
Coverage marked open has not been run yet.
Testbench runs marked as passing pass in the sign-off command's bench check.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All eight lanes start new rays together.
       Each ray-start header waited at the packer until the lane's previous ray had drained, and the in-order link stopped with it, so all slices idled once per wave (about 0.54 tests per cycle).
     - high
     - Four closest-hit registers per lane, chosen by a 2-bit ray index in each leaf slot.
       A ray start waits only while the ray four before it still has leaves in flight.
     - Top testbench, test=workload, with rays started in waves and the tests per 1,000 cycles measured.
       Passes.
   * - R2
     - Lane 0 sends a leaf of four triangles to one slice and then a leaf of one triangle to another.
       The short leaf finished about 35 cycles first and waited behind the long one under in-order completion, far beyond the specification's latency limit.
     - high
     - Within a ray a leaf completes as soon as its count is zero, round-robin among completed slots.
       A lane completes its rays oldest first.
     - tests/latency, with two leaves of one lane in flight and the short one finishing first.
       Passes.
   * - R3
     - One lane sends more than eight leaves back to back.
       With eight slots per lane the ninth header held the link for about 45 cycles.
     - medium
     - Sixteen leaf slots per lane with a 4-bit leaf tag in result bits 6:3, and STATUS split into two registers.
     - Top testbench, test=burst.
       Passes.
   * - R4
     - BATCH_MAX could be set from 0 to 31.
       At 0 the packer takes no triangle and hangs, at 1 or 2 the header copies hold the write bus below the rate of the slices, and at 10 or more a write burst starved a tester that held two entries ahead.
     - medium
     - BATCH_MAX is limited to 3 to 16, and a write outside the range stores the nearest bound.
       The queue holds three entries ahead of the tester.
     - Top testbench, test=registers (writes of 0, 1, 2, 3, 16, 17 and 31 read back) and test=batch16 (tester rate at BATCH_MAX 16), and the slice testbench, test=rate (whole-batch write bursts).
       All pass.
   * - R5
     - At ``FMA_UNITS`` = 3 a four-entry result buffer, each entry held for about 41 cycles, allowed one start per 10.25 cycles instead of one per 8.
     - medium
     - The result buffer and the per-triangle header store have ceil((L + 2) × N / 24) + 1 entries.
     - tests/rate at ``FMA_UNITS`` = 1, 2 and 3.
       Passes.
   * - R6
     - A core reset just after the core raised the register-port acknowledge cleared it.
       The port then acknowledged while the core was in reset, or the core served the read again and changed ``reg_rdata`` while ``reg_clk`` sampled it.
     - high
     - The request synchronizer, the acknowledge level and the read-data register ignore the core reset, the acknowledge falls only when the synchronized request is low, and the core serves no request in reset.
     - Top testbench, test=reg_sweep, with a core reset in each core cycle of one ``reg_clk`` period after the acknowledge and reset lengths of 1 to 20 cycles.
       Passes.
   * - R7
     - All signal pins of ``fakeram_256x128`` are on one 84 um side.
       Three macros side by side with their pins toward the tester cannot be placed in the slice.
     - medium
     - Upright macros, two mirrored to share one channel and the third with a separate one, read-data ends toward the tester, channels open for hold buffers.
     - Slice runs slice-4 to slice-6, routed with the SRAMs placed as planned.
       Detailed routing ends with no violation, and the slice's sign-off run passes routing, DRC, LVS and hold at both corners after the hold ECO.
       Passes.
   * - R8
     - A 30 um spine would carry the buses west of the junction on about four fifths of its usable horizontal tracks before repeaters take their share.
     - medium
     - The spine is 60 um, as derived in Rufiji-RTU specification, section Spine width.
     - Global route of the top, with the congestion map at the junction and in the spine.
       Top run top-2, a global route of the placed top with a placeholder slice view before the clock tree: no overflow, and 56% of the usable horizontal tracks west of the junction and 61% at it.
       Covered in part, because the top is not yet routed with its clock tree and the slice's own views.
   * - A
     - A core reset arrives in the middle of a leaf record, and traversal sends the rest of the record afterwards.
       The restarted packer takes the next triangle beat as a header.
     - high
     - A header carries the marker bit 383.
       After a core reset the packer discards beats until a marked header arrives.
     - Top testbench, test=core_reset.
       Passes.
   * - B
     - The distance and the hit record left together, so traversal could accept the distance and treat the ray as finished while the register file had not yet taken the hit record.
     - high
     - The distance is presented only after its hit record has been accepted, which costs one cycle of latency.
     - Top testbench, test=backpressure, and tests/latency for the added cycle.
       Both pass.
   * - C
     - A core reset of one cycle lets the top restart while the slices still return credits and results from before the reset, so a queue is overfilled and old results merge into new leaves.
     - high
     - The top holds its logic in reset for 8 cycles after the reset input rises, and the slices are reset first from the registered reset.
     - Top testbench, test=core_reset.
       Passes.
   * - D
     - A hit whose t rounds to exactly tmax ties with the t that the ray start wrote into the register, and the tie is decided by the primitive ID left in the register by an earlier ray, so the hit can be lost.
     - medium
     - A register without a hit takes any hit.
     - Top testbench, test=directed, which contains this case.
       Passes.
   * - E
     - For a determinant above 2^126 in magnitude, the reciprocal of det flushes to zero, and the tester reports a hit at distance 0.
     - high
     - The reciprocal is taken of the significand of det, and the exponent is applied to t, u and v by an exact scale.
     - Top testbench, test=directed, which contains this case.
       Passes.
   * - F
     - Random lanes send leaves of 12 to 16 triangles at BATCH_MAX 16, with a ray start on about one leaf in four.
       With two registers per lane a ray start waited for the ray before the previous one, whose last leaf sat near the back of queues holding about 2,000 entries.
       The link stopped, and the slices drained and idled during the wait (647 tests per 1,000 cycles against 660).
     - high
     - Four closest-hit registers per lane instead of two, as in the fix of R1, with completion oldest ray first per lane.
       With a ray start on three leaves in four or more the rate still falls below the target (Rufiji-RTU specification, section Throughput).
     - Top testbench, test=batch16.
       Passes.
   * - G
     - With the top's clock tree built, the merge cycle (spine wire from the allocator's match register, crossbar, distance compare and the enable of the closest-hit clock gates) missed by about 400 ps at SS, because each gate is clocked ahead of its registers by its gated branch.
       The arbitration path from the result FIFOs to the 133-bit match copy missed by 31 ps at placement.
     - high
     - A crossbar register beside the closest-hit registers, and the allocator keeps only which FIFO entry it took, whose data stay in the FIFO for the next cycle.
       Result latency is 6 cycles, the limit, so no cycle is left for a spine register.
     - Top testbench (all runs), tests/latency (6 cycles).
       Pass.
       A probe of the FIFOs, allocator and crossbar under random traffic and resets, with a result offered every cycle, found no lost, repeated or changed result in about 200,000 results.
   * - H1
     - A slice pin may stand up to 58.8 ps (5% of the period) from the top registers' mean, while the rebudgeted port set leaves 32 ps of setup at ``qw_data``, 33 ps at ``res_valid`` and 15 ps of hold at ``res_data``.
       An offset within the clock-pin limit can still break a port budget.
     - high
     - The distribution is joined to the tree and the top's tree delayed so that the offset is least at both corners, not merely within the limit (at the clock tree on top-15's placement, -13.2 to -10.0 ps at SS and +23.9 to +26.4 ps at FF).
     - scripts/check_clock_pins.tcl on the final extraction at SS and FF, and the budget table from flat timing per port group and instance.
       Open until a routed top with the distribution exists.
   * - H2
     - Below the tap the slice path (six buffers and the slice's tree) and the top's path (the delay buffers and the top's tree) share nothing, so the 5% derate applies to both in full.
       At FF this can take more than the 15 ps of hold left at ``res_data``.
     - high
     - None in the structure.
       The port paths are timed with the derate and reconvergence credit as the sign-off applies them.
     - The sign-off's slack check at SS and FF in both modes, and flat timing.
       Open until a routed top with the distribution exists.
   * - H3
     - The offset is taken against the mean of all top registers, while each slice port meets particular registers (packer, credit counters, result FIFOs), whose clock can differ from the mean by the top tree's own skew.
     - medium
     - The budget table judges each port group against the registers it meets, from flat timing.
     - scripts/budget_table.py on flat timing of the routed top.
       Open until a routed top with the distribution exists.
   * - H4
     - The delay buffers ahead of the top's tree delay every top register, so the top's own ports lose setup margin on outputs and hold margin on inputs.
     - medium
     - The top port constraints stand as they are, and their paths are timed with the delayed tree.
     - The sign-off's slack check on the top ports at SS and FF.
       Open until a routed top with the distribution exists.
   * - H5
     - A tap below a clock gate would stop the slices' clock whenever the gate closes.
     - high
     - The tap is chosen only among the outputs of buffers that reach the clock port through buffers alone (flow/rufiji_rtu/slice_clock_tap.tcl).
     - The tap script's own test on each candidate.
       No separate check of the final database traces the slice pins back to the port.
   * - H6
     - The slice path carries about 307 um of M6 and M7 wire and the top's path is mostly cells, so one number of delay buffers cannot zero the offset at both corners.
     - medium
     - The number of delay buffers minimizes the worse of the two corners' offsets.
       The remainder at the clock tree on top-15's placement is about 36 ps between the corners.
     - scripts/check_clock_pins.tcl at SS and FF on the final extraction.
       Open until a routed top with the distribution exists.
   * - H7
     - The repairs could resize, move or remove the distribution's cells, among them four dummy leaves that drive nothing.
     - high
     - Every distribution cell and net is marked dont_touch when it is built, and the root once it is joined.
     - The distribution's cells in the final database against the stage's list.
       Not yet compared on a routed top.
   * - H8
     - Clock nets share M6 with the spine's straps and buses, and M7 is the top's only layer over the slices, so holding every clock net to M6 and M7 may crowd the junction.
       No crosstalk, electromigration or duty-cycle analysis is made.
     - medium
     - Judged at global routing of the top: held to M6 and M7, the clock nets overflowed 236 tracks of M6 at the junction (358 in all), so clock nets route on M4 to M7.
       Crosstalk, electromigration and duty cycle are not analysed.
     - The top's global route report (record of run top-16).
   * - I1
     - A net named like the buffer that drives it (the distribution's nets were named after their buffers) makes the SPEF reader take the net's nodes for pins of that buffer (STA-1652), so the extraction leaves the net without parasitics.
       On top-16's first route all 28 distribution nets were read without wire, and the ECO's first round read hold at -138.0 ps (SS) at the result FIFOs.
     - high
     - The distribution's nets are named after their driver with ``_out`` (the root's input ``slice_clock_root_in``), and the clock tree stage fails when any net carries an instance's name.
     - The clock tree stage's name check, and scripts/check_clock_pins.tcl, which fails when a clock net driver is left unannotated (it failed on that extraction).
       Open until the release build's extraction is read (runs/top-16.rst).
   * - I2
     - repair_design buffers a net from the wire estimate, 32 ohm/um, also where the extraction shows about twice that, so nets of eight loads 80 um from a BUFx16f stayed over the slew limit through three ECO rounds of top-15 (36 pins at SS) and through the release build's global route (25 pins).
     - medium
     - The repair after global routing and the ECO's round each end by putting a chain of repeaters on the straight line from the driver to its loads' centre of each net still over the limit (flow/rufiji_rtu/eco_slew_split.tcl, runs/slew-split.rst).
     - tests/eco/slew_split.sh on stand-ins, and the sign-off's electrical check on the release build.
       Open until the release build's ECO has run.
   * - I3
     - A Liberty view holds one arc for each output and corner, so the SS view, which takes the latest path for setup, is up to 27.7 ps late on the early side, and the TT and FF views, which take the earliest path for hold, are up to 23.6 and 18.7 ps early on the late side (runs/views-check.rst).
       Timed with the views alone, the top would miss hold at SS or setup at TT and FF across the slice boundary without seeing it.
     - high
     - The top's hold repair takes the slice arcs 6% earlier, which covers the SS early side, and flat timing of both netlists judges the slice boundary at SS and FF.
     - ``make flat`` (scripts/flat_timing.tcl) on the final netlists and extractions, and the budget table.
       Open until the release build's top is finished.
   * - I4
     - The gate balance (in the ECO's first round up to run top-22, in the clock tree stage since) moves clock gates of the result FIFOs to nets higher in the top's tree to bring their registers earlier, and no repair touches clock nets.
       In round 2 of run top-16, two clock gates of slice 6 and two enable skew delay buffers of slice 7, moved to clknet_1_1_0_clk 124 to 152 um from its driver, stayed at 330.6 to 345.4 ps against the slew limit of 320 ps.
     - medium
     - The ECO's round begins by giving each group of clock pins over the limit a buffer at 60% of the way from the net's driver (flow/rufiji_rtu/clock_slew.tcl), and repairs setup, hold and slew after it (flow/rufiji_rtu/eco_repair.tcl); where the route's extraction shows no pin over a limit and no negative slack, the round does not run (flow/rufiji_rtu/eco_check.tcl).
     - tests/eco/clock_slew.sh on stand-ins, and the sign-off's electrical check on the release build.
       Open until the release build's ECO has run.
   * - J
     - A triangle beat with bit 383 set reaches the slice, which the interface has the unit take as a triangle.
       The slice's sequencer took every entry with the marker as a header copy, so that triangle gave no result, the rest of its batch took its bits 232:230 and 242:239 as lane and tag, and at the top its leaf never completed.
     - high
     - The sequencer counts the batch's triangles from the header copy's count field and expects a header copy when none is left, and the slice reads no bit above 319.
     - Slice testbench, test=marked, and top testbench, test=marked, a leaf with two marked triangle beats.
       Both pass, and both failed on the RTL before the fix.
