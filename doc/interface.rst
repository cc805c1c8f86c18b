====================
Rufiji-RTU interface
====================

Rufiji-RTU takes leaf records from the traversal unit over the traversal link and returns, for each leaf, a hit record to the register file and then the lane's closest distance to traversal.
These three interfaces and the registers run on the core clock ``clk``.
The host reaches the registers through the register port on ``reg_clk``, which is asynchronous to ``clk``.
The design behind the ports is described in Rufiji-RTU specification.

Top-level ports
===============

The budget is the input or output delay outside the unit, against the rising edge of the port's clock, in mode func.
In mode shift all ports have a budget of 4 ns against the 10 ns clocks.
Each output is driven by a flip-flop, and each input goes to a flip-flop through at most a few gates.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 15 35

   * - Port
     - Direction
     - Width
     - Clock
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.176 ns in func, 10 ns in shift
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 530 ps
   * - ``trv_valid``, ``trv_data``
     - in
     - 1, 384
     - ``clk``
     - 530 ps
   * - ``trv_ready``
     - out
     - 1
     - ``clk``
     - 530 ps
   * - ``dist_valid``, ``dist_data``
     - out
     - 1, 35
     - ``clk``
     - 530 ps
   * - ``dist_ready``
     - in
     - 1
     - ``clk``
     - 530 ps
   * - ``hit_valid``, ``hit_data``
     - out
     - 1, 136
     - ``clk``
     - 640 ps
   * - ``hit_ready``
     - in
     - 1
     - ``clk``
     - 640 ps
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 10 ns
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - 4 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - ``reg_clk``
     - 4 ns
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``reg_clk``
     - 4 ns
   * - ``scan_en``
     - in
     - 1
     - both
     - held at 0 in func
   * - ``scan_in``
     - in
     - 36
     - both
     - shift only
   * - ``scan_out``
     - out
     - 36
     - both
     - shift only

Both resets are active low and synchronous to their clocks.

Transfer rules
==============

The traversal link, the closest-distance output and the hit-record output use valid and ready.

* A transfer takes place at a rising edge of ``clk`` at which valid and ready are both high.
* Valid never depends on ready in the same cycle.
* Once valid is high, it stays high and the data stays unchanged until the transfer.
* Ready may rise and fall in any cycle, and may depend on valid.
* The unit's output data registers change only when a new transfer is loaded, so ``dist_data`` and ``hit_data`` hold their values between transfers and while valid is low.
  They are unknown before the first transfer after power-up.
* ``trv_ready`` is driven from a register, and the unit takes at most one beat in a cycle.

Traversal must follow the same rules for ``trv_valid`` and ``trv_data``.

Traversal link
==============

A leaf record is a header beat followed by one triangle beat for each triangle of the leaf.
Beats are counted, so a record needs no sideband.
A header must carry the header marker, bit 383 set, and a triangle beat must have it clear.
Unused bits must be zero, and the unit ignores them.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Notes
   * - 95:0
     - origin
     - x in 31:0, y in 63:32, z in 95:64
   * - 127:96
     - Sx
     - shear constant
   * - 159:128
     - Sy
     - shear constant
   * - 191:160
     - Sz
     - shear constant
   * - 223:192
     - tmax
     - current closest distance of the ray
   * - 225:224
     - kx
     - axis index, 3 selects z
   * - 227:226
     - ky
     - axis index, 3 selects z
   * - 229:228
     - kz
     - axis index, 3 selects z
   * - 232:230
     - lane
     -
   * - 233
     - ray start
     - first leaf of a new ray on this lane
   * - 238:234
     - count
     - triangles in the leaf
   * - 382:239
     - unused
     -
   * - 383
     - header marker
     - 1

.. list-table:: Triangle beat
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Notes
   * - 95:0
     - v0
     - x in the low word, then y and z
   * - 191:96
     - v1
     - same order
   * - 287:192
     - v2
     - same order
   * - 319:288
     - primitive ID
     -
   * - 382:320
     - unused
     -
   * - 383
     - header marker
     - 0

All values are FP32 except the axis indices, the lane, the flags, the count and the primitive ID.
Traversal sends counts of 0 to 16.
A count of 17 to 31 is processed the same way, as that many triangle beats.
A header with a count of 0 completes at once and still returns a hit record and a distance.

The unit checks the header marker only where it expects a header.
There a beat with bit 383 clear is accepted and discarded, and the unit keeps expecting a header.
Where it expects a triangle, it takes any beat as a triangle.

After a core reset, the first header of each lane starts a ray whether or not its ray-start bit is set.

Hit record and closest distance
===============================

.. list-table:: Hit record (``hit_data``) and slice result (``res_data``)
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Notes
   * - 2:0
     - lane
     -
   * - 6:3
     - leaf tag
     - tag of the leaf whose completion sends the record
   * - 7
     - hit
     -
   * - 39:8
     - t
     - distance, FP32
   * - 71:40
     - u
     - barycentric, FP32
   * - 103:72
     - v
     - barycentric, FP32
   * - 135:104
     - primitive ID
     -

.. list-table:: Closest distance (``dist_data``)
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Notes
   * - 2:0
     - lane
     -
   * - 34:3
     - distance
     - t of the leaf's hit record, FP32

The hit record holds the closest-hit register of the leaf's ray at the leaf's completion.
A ray start sets that register to no hit, t = tmax of the ray-start header, u = v = 0 and primitive ID 0, so a ray without a hit returns that content.
Merged hits then change it by the closest-hit rule of Rufiji-RTU specification, section Closest-hit update.
A leaf takes the lowest tag of its lane that was free two edges before the edge at which the packer takes its header from the link input.
A tag is free from the edge that loads its leaf's hit record into the output register.
With the link idle the packer takes a header one edge after its transfer, so a header transferred one edge or more after that load can take the freed tag, and one transferred at the same edge or earlier takes another.

Ordering and latency
====================

Each leaf produces one hit record and then one distance.

* Completions leave in the same order on both outputs.
* The distance of a leaf is presented no earlier than the cycle after its hit record has been accepted.
* Whether the hit record of the next completion is presented before the previous distance has been accepted is not specified, and a testbench must accept both.
* Within one ray, leaves complete in any order as soon as all their triangles have returned.
* All leaves of a ray complete before any leaf of the same lane's next ray, so a lane's rays complete oldest first.
* The order between lanes is free.

A completion in the same cycle as a merge into the same register can show the register before or after that merge.
The last completion of a ray shows all merges of the ray.
The cycles of the result path without contention are listed in Rufiji-RTU specification, section Result latency.

Register port
=============

The register port uses a four-phase handshake on ``reg_clk``:

#. The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds all four stable until ``reg_ack`` is high.
#. The unit performs the access and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
#. The host lowers ``reg_req``.
#. The unit lowers ``reg_ack``.
   The host raises the next request only while ``reg_ack`` is low.

Apart from the effects of a reset, ``reg_ack`` rises at the fourth ``reg_clk`` edge after the edge that first samples ``reg_req`` high, which is at most five and a half ``reg_clk`` cycles after ``reg_req`` rises.
A core reset can delay it for the length of the reset.
``reg_rdata`` holds the data of the most recent read until the next read is performed, and it is unknown before the first read.

The registers are in the ``clk`` domain and 32 bits wide.
The reset values are those after a core reset, and a register-port reset leaves the registers unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 14 48

   * - Address
     - Name
     - Access
     - Reset value
     - Contents
   * - 0x0000
     - ID
     - read
     - 0x52540100
     - constant
   * - 0x0004
     - CTRL
     - read, write
     - 0x00000004
     - BATCH_MAX in bits 4:0, other bits zero
   * - 0x0008
     - STATUS0
     - read
     - 0x00000000
     - leaves in flight, one byte per lane, lane 0 in 7:0 to lane 3 in 31:24
   * - 0x000C
     - STATUS1
     - read
     - 0x00000000
     - leaves in flight, lane 4 in 7:0 to lane 7 in 31:24
   * - 0x0010
     - LEAVES_DONE
     - read
     - 0x00000000
     - leaves completed
   * - 0x0014
     - TRIANGLES
     - read
     - 0x00000000
     - results merged into the closest-hit registers
   * - 0x0018
     - HITS
     - read
     - 0x00000000
     - merged results with the hit bit set
   * - 0x001C
     - INPUT_STALLS
     - read
     - 0x00000000
     - cycles outside reset with ``trv_valid`` high and ``trv_ready`` low
   * - 0x0020
     - STAT_CLEAR
     - write
     - 0x00000000
     - a write of any value clears the four counters, and reads return zero

A write to CTRL stores the whole 32-bit value limited to the range 3 to 16.
A value below 3 stores 3 and a value above 16 stores 16, so 0x00000020 stores 16.
A read returns the stored value.
The packer samples BATCH_MAX when it accepts a header, so a write takes effect at the next header.

A lane's leaves in flight are its leaf slots in use, from the packer taking the header from the link input to the loading of the leaf's hit record, 0 to 16.
The four counters wrap at 2^32.
A counter shows an event at most two cycles after it, and LEAVES_DONE equals the number of hit records sent once the unit is idle.
Addresses not in the table read as zero, ignore writes and are acknowledged, and so are writes to read-only registers.
The address is decoded on all 16 bits.

Scan
====

Scan chain 4s + j is chain j of slice s, for s from 0 to 7 and j from 0 to 3.
Chains 32 to 35 are the top's, and the ``reg_clk`` registers are on chain 35 alone.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chains
     - Registers
   * - 0 to 31
     - slice s on chains 4s to 4s + 3
   * - 32 to 34
     - top registers on ``clk``
   * - 35
     - top registers on ``reg_clk``

In mode shift ``scan_en`` is 1 and both clocks run at 10 ns.
The clock gates pass the clock while ``scan_en`` is 1.
In mode func ``scan_en`` must be 0.
The RTL passes ``scan_in[31:0]`` to the slices and their chain ends to ``scan_out[31:0]`` through an AND with ``scan_en``, so the slices' chain inputs and these outputs stay low in mode func.
The slice chain starts and ends are then timed to these ports in mode shift only, where they have 4 ns.
The RTL drives ``scan_out[35:32]`` low, and the top's chains 32 to 35 exist only after scan insertion.

Slice ports
===========

The slice ``rtu_slice`` is a hardened partition used at all eight placements.
Its budgets are given in Rufiji-RTU specification, section Port budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Port
     - Direction
     - Width
     - Notes
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - reset registered at the slice boundary
   * - ``qw_valid``, ``qw_data``
     - in
     - 1, 384
     - queue write, registered at the pins (``qw_data`` bits 319:0 only), no ready
   * - ``qw_credit``
     - out
     - 1
     - one pulse for each entry read from the queue
   * - ``res_valid``, ``res_data``
     - out
     - 1, 136
     - result, from the output register
   * - ``res_ready``
     - in
     - 1
     - enables the output register, not registered
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 4
     - four chains
   * - ``scan_out``
     - out
     - 4
     - four chains

A queue entry is a header copy or a triangle beat.
The packer copies triangle beats unchanged.
A header copy holds the header beat as received, except for these fields:

.. list-table:: Header copy (``qw_data``)
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Notes
   * - 238:234
     - count
     - triangles in this batch, 1 to BATCH_MAX
   * - 242:239
     - leaf tag
     - tag of the leaf slot

Bit 383, the header marker, stays set.
The slice reads no bit above 319.
It takes the first entry after reset, and the entry after the last triangle of each batch, as a header copy.
The top writes an entry only while it holds a credit for it, and it starts with 256 credits after reset.
``qw_credit`` is high for one cycle for each entry that the slice reads from its queue, header copies included.

The slice returns one result per triangle, in the order of the triangles in its queue, with the layout of the hit record.
Lane and leaf tag come from the batch's header copy, and the primitive ID is that of the triangle.
A miss has the hit bit clear and t = u = v = 0.
``res_valid`` and ``res_data`` follow the transfer rules.
The output register loads the oldest finished result when ``res_valid`` is low or ``res_ready`` is high, and ``res_data`` changes only when a new result is loaded.
It is unknown before the first result after power-up.
The slice's reset is specified in section Resets, Slice reset.

Backpressure
============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Ready held low
     - Effect
   * - ``hit_ready``
     - The hit record is held.
       Completed leaves wait in their slots, and results keep merging.
       When a lane has no free slot, its next header waits at the packer, and the link stops for all lanes because beats are taken in order.
   * - ``dist_ready``
     - The distance is held and later distances wait.
       How many hit records can be accepted ahead of the waiting distances depends on the unit's storage and is not specified.
       Once that storage is full, the unit behaves as for ``hit_ready`` held low.
   * - ``trv_ready`` (unit to traversal)
     - Traversal holds its beat.
   * - ``res_ready`` (top to slice)
     - The slice holds its result, and its result buffer fills.
       The tester starts no triangle without a reserved slot, so the queue fills and credits stop returning.
       The packer then sends batches to other slices, or waits.
   * - ``qw_credit`` withheld
     - The packer writes no entry beyond its credits.
       When no slice has count + 1 credits, the packer waits and the link stops once the skid buffer is full.

Held outputs never stop the merging of results, only the acceptance of new headers.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two slices hold results for one lane in one cycle
     - The allocator grants one, and the other waits in its FIFO for a later cycle.
       The order is free, and the merged register is the same in either order.
   * - Both window entries of one slice are for one lane
     - One is taken in a cycle, and the order between them is free.
   * - A hit with the same t as the register
     - The lower primitive ID wins.
       Equal t and equal primitive ID keep the register, and the order is free.
   * - A hit whose t equals the t of a register without a hit (t can round to tmax)
     - The register takes the hit, because a register without a hit takes any hit.
   * - A ray-start header while the lane still has leaves in flight
     - Leaves of the older rays keep merging into their own registers.
       The ray start takes the next of the lane's four registers, and the packer takes it unless the ray four before it still has a leaf in flight.
       In that case it waits at the packer, and the link stops.
   * - A header for a lane with all 16 tags in use
     - The header waits at the packer until a tag is free, and the link stops.
   * - All slice queues too full for the next batch
     - The packer waits for credit, and the link stops once the skid buffer is full.
   * - Two slices with the same credit
     - The lower index takes the batch, unless it took the previous batch.
   * - Several leaves complete in one cycle
     - Completion picks one by round-robin over all 128 slots, within the ordering rules.
   * - A CTRL write in the cycle in which a header is accepted
     - That header uses the old or the new value, and the order is free.
       Later headers use the new value.
   * - A STAT_CLEAR write and a counted event within two cycles
     - The event may be lost.
   * - A register access during a core reset
     - Served after the reset ends, exactly once.

Resets
======

Each reset can be asserted alone, in any cycle, for one cycle or more.
No port acknowledges or accepts a transfer while the logic behind it is in reset.

Core reset
----------

A core reset is ``rst_n`` sampled low at a rising edge of ``clk``.
It discards all leaves in flight, with the queue contents, the results in the slices and FIFOs, the closest-hit registers and any part of a record in the link input.
No hit record or distance is sent for a discarded leaf.
CTRL, STATUS and the counters return to their reset values.

The top holds its logic in reset for RESET_HOLD = 8 further cycles after the first ``clk`` edge at which ``rst_n`` is sampled high.
The slices leave reset before that, so their old credits and results cannot reach the restarted top.
A transfer completed at the first edge that samples ``rst_n`` low is discarded with the leaves in flight.
After that edge and until the top leaves reset:

* ``trv_ready``, ``hit_valid`` and ``dist_valid`` are 0,
* ``dist_data`` and ``hit_data`` hold their values,
* no register request is served.

``trv_ready`` is low for at least 8 and at most 10 cycles after the first edge at which ``rst_n`` is sampled high, and then rises with the link empty.

The register port sees a core reset as a delay.
A request served before the reset completes with its own data, and ``reg_ack`` and ``reg_rdata`` are not disturbed.
A request not yet served is served exactly once after the top leaves reset.
``reg_ack`` never rises for a request while the core is in reset.

Slice reset
-----------

The slice registers ``rst_n`` once at its boundary.
Let E be the first edge that samples ``rst_n`` low and H the first later edge that samples it high.
The slice logic is in reset at the edges from E + 1 to H, which is a single edge for a one-cycle reset.

* ``qw_credit`` and ``res_valid`` are 0 after edge E + 1.
  A result that ``res_valid`` still shows at edge E + 1 is not transferred, and the top must not take it.
  ``res_valid`` stays 0 until a result is loaded after the reset, and ``qw_credit`` until the slice reads an entry.
* A queue write at any edge from E to H is lost.
  The slice takes queue writes from the second edge that samples ``rst_n`` high, edge H + 1.
* At edge E + 1 the output register can load one more result, which changes ``res_data`` while ``res_valid`` falls.
  That result is discarded.
* The reset discards the queue contents, the prefetched entries, every triangle in flight and the buffered results.
  Afterwards the queue is empty and every credit is with the writer.

In the unit the slices take the top's registered reset.
The top's result FIFOs are then already in reset and hold ``res_ready`` low at edge E + 1, and the top writes no entry before it leaves its own reset (section Core reset), so no write is lost.

Register-port reset
-------------------

A register-port reset is ``reg_rst_n`` sampled low at a rising edge of ``reg_clk``.
It lowers ``reg_ack`` and the port's request level, and it changes nothing in the ``clk`` domain.
An access whose request was pending at the reset is performed once or not at all, and no acknowledge is given for it, so the host must read back to learn its outcome.
After the reset the port starts no new request until the core's acknowledge of the old one has fallen.
This needs ``clk`` to run at least five times as fast as ``reg_clk`` in mode func, so that the core has raised the acknowledge of a cut access before the port can start a new request.
A request that the host still holds after the reset is taken as a new request, so that access can be performed a second time.

First cycle after a reset
-------------------------

After a core reset the packer expects a header.
A beat held on the link through the reset is accepted in the first cycle in which ``trv_ready`` is high.
If it is a header it starts a record, and any other beat is discarded like any beat with bit 383 clear until a marked header arrives.
A register request raised during or just after the reset is served once, after the top leaves reset.

After a register-port reset, a request raised in the first ``reg_clk`` cycle is held until the old acknowledge has fallen and is then served exactly once.
