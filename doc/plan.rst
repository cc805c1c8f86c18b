========================
Rufiji-RTU specification
========================

Rufiji-RTU tests triangles against eight ray lanes for one shader core of the GPU.
The traversal unit streams leaf records into it, and for each leaf the unit returns the lane's new closest distance to traversal and the lane's hit record to the register file.
Each of the twelve shader cores has one instance.
The unit is closed in ASAP7 at 850 MHz with OpenROAD-flow-scripts.

A packer at the top level copies the triangles of each leaf into the batch queues of eight identical slices.
Each slice runs a pipelined FP32 watertight test on the entries of its queue and returns one result per triangle, hit or miss.
The scatter-back logic at the top merges the results into closest-hit registers, and a completion stage sends out each leaf whose triangles have all returned.
Ports, formats, transfer rules and registers are specified in Rufiji-RTU interface.

Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Item
     - Name
     - Notes
   * - Top level
     - ``rufiji_rtu``
     - link input, packer, scatter-back, completion, registers and the slice instances ``u_slice0`` to ``u_slice7``
   * - Hardened partition
     - ``rtu_slice``
     - batch queue and tester, with one LEF, GDS and Liberty used at all eight placements
   * - Core clock
     - ``clk``
     - 1.176 ns in mode func
   * - Register-port clock
     - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
   * - Resets
     - ``rst_n``, ``reg_rst_n``
     - active low, synchronous to ``clk`` and ``reg_clk``
   * - Modes
     - ``func``, ``shift``
     - in shift, ``scan_en`` is held at 1 and both clocks run at 10 ns

All flip-flops use a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one.
Datapath registers have no reset and are qualified by valid bits.
The slice takes the parameter ``FMA_UNITS`` (section Sizing parameter), and the top instantiates it without an override, so the default is the chosen size.

Targets
=======

These are the specification's limits.
They are checked by the sign-off configurations signoff/rtu_slice.toml and signoff/rufiji_rtu.toml, and by the project's scripts where the sign-off command does not measure a target.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Limit
   * - Setup corner
     - SS, 0.63 V, 100 C, with 5% OCV
   * - Hold corners
     - SS and FF
   * - Clock uncertainty
     - 35 ps for setup, 10 ps for hold
   * - Port delays outside the unit
     - Rufiji-RTU interface, section Top-level ports
   * - Slice utilization at RTL freeze
     - 53%, which fixes the rectangular slice outline
   * - Plain channels between slices
     - at most 12 um
   * - SLVT cells
     - at most 25% of cells, LVT unrestricted
   * - Static IR drop
     - 3% per rail in total, with 3 mW per SRAM
   * - Result latency without contention
     - at most 6 cycles from a slice's result port to the closest-distance output
   * - Sustained throughput in the testbench workload
     - at least 660 tests per 1,000 cycles

Data flow
=========

A leaf record is a header beat followed by one beat per triangle.
The header carries the ray origin, the shear constants, the axis permutation, the current closest distance and the number of triangles.
The packer splits each leaf into batches of at most BATCH_MAX triangles and writes each batch into the queue of one slice, with a copy of the header ahead of it.
A batch in a queue is therefore self-contained.
Each slice reads its queue and tests the triangles in a pipeline.
The allocator takes at most one result per lane in each cycle from the result FIFOs of the slices, and the crossbar writes each one into the closest-hit register of its lane.
When the last result of a leaf has been merged, completion sends the lane's hit record and then its closest distance.

Slice
=====

Batch queue
-----------

The batch queue is a circular buffer of 256 entries, held in three ``fakeram_256x128`` macros behind the wrapper ``rtu_queue_ram``.
The macro has one port, which takes one read or one write in a cycle, with read data one cycle after the read.
The packer writes one entry in each cycle in which it asserts ``qw_valid``, and there is no ready signal.
Writes always take the port, so no write is ever lost, and reads use the free cycles.
The queue sequencer keeps three entries read ahead of the tester (section Queue prefetch).
Flow control is by credit.
The slice pulses ``qw_credit`` high for one cycle for each entry that it reads from the macros, header copies included.
After reset the queue is empty and the top holds 256 credits for it.

A header copy sets the batch context, which is the header fields and the leaf tag, and loads its count field into a count of the triangles still to start.
Each start decrements that count, and while it is zero the sequencer takes the head entry as a header copy.
The slice therefore reads no bit above 319, the header marker included, and registers, stores and prefetches only bits 319:0 of ``qw_data``, with zeros written to the macros above them.

Tester
------

The tester has ``FMA_UNITS`` FP32 fused multiply-add units and one add unit with two FP32 adders.
An FMA takes 4 cycles and an addition 3 cycles, both fully pipelined.
A static modulo schedule starts one triangle every 24 / ``FMA_UNITS`` cycles and runs the steps of section Operation sequence.
The sequencer starts a triangle only when it has reserved a slot in the result buffer, so the fixed-latency pipeline never stalls.
The latency from a triangle's start to its result is set by the schedule (section Schedule).
Results leave the slice in start order.

Triangles of several batches can be in flight at once, so each triangle carries the header fields that its later steps need.
The axis indices are used only at the start, where they permute the components of the vertices and the origin.
The shear constants and tmax follow the triangle in stage registers that shift at the interval boundary.
Lane, leaf tag and primitive ID wait in the triangle's entry of the result buffer, which is written at the start.

Watertightness needs edge functions that are exactly antisymmetric in their two vertices.
Each edge function is therefore formed as the difference of two separately rounded products, and its subtraction runs on an adder and not inside an FMA.

Arithmetic
----------

The operations are IEEE single precision with the following rules.
The reference model (model/fp32.py) implements them, and the RTL must match it bit for bit.

* ``fma(a, b, c)`` computes a × b + c exactly and rounds once.
  ``add(a, b)`` is ``fma(a, 1.0, b)``, ``mul(a, b)`` is ``fma(a, b, -0.0)`` and ``sub(a, b)`` is ``add`` with the sign bit of b inverted.
  Negation inverts the sign bit, also of a NaN.
* An input with exponent field 0 (zero or denormal) is read as zero with its sign.
* The exact result is rounded to nearest, ties to even, to a 24-bit significand with an unbounded exponent.
  A rounded result below 2^-126 in magnitude is flushed to zero with the sign of the result.
  A rounded result with an exponent above 127 becomes infinity with its sign.
* When the exact sum is zero, the result is +0.
  The one exception is a zero product and a zero c that are both negative, which gives -0.
  The sign of a product is the exclusive OR of the signs of a and b.
* A NaN input, infinity times zero, or the sum of two infinities of opposite sign gives the canonical NaN 0x7FC00000.
  Infinity times a finite nonzero value is infinity with the product's sign, and infinity plus a finite value is that infinity.
* Comparisons are IEEE comparisons of the values, so +0 equals -0 and any comparison with a NaN is false.

Operation sequence
------------------

The header gives the origin ``o``, the shear constants ``Sx``, ``Sy`` and ``Sz``, the closest distance ``tmax`` and the axis indices ``kx``, ``ky`` and ``kz``.
The triangle gives the vertices ``v0``, ``v1`` and ``v2``.
``P[k]`` is component k of a vector (0 for x, 1 for y, 2 for z), and an axis index of 3 selects z.
``-S`` is S with its sign bit inverted, and ``|x|`` is x with its sign bit cleared.
The steps run in this order, and each line is one rounded operation.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Step
     - Operations
     - Unit
   * - Translate
     - ``A = sub(v0, o)``, ``B = sub(v1, o)``, ``C = sub(v2, o)`` for each of the three components
     - 9 additions
   * - Shear
     - for each P of A, B and C, ``Px = fma(-Sx, P[kz], P[kx])`` and ``Py = fma(-Sy, P[kz], P[ky])``
     - 6 FMA
   * - Edge functions
     - ``U = sub(mul(Cx, By), mul(Cy, Bx))``, ``V = sub(mul(Ax, Cy), mul(Ay, Cx))``, ``W = sub(mul(Bx, Ay), mul(By, Ax))``
     - 6 FMA, 3 additions
   * - Determinant
     - ``det = add(add(U, V), W)``
     - 2 additions
   * - Distance
     - ``p1 = mul(U, A[kz])``, ``p2 = fma(V, B[kz], p1)``, ``p3 = fma(W, C[kz], p2)``, ``T = mul(Sz, p3)``
     - 4 FMA
   * - Scaled test
     - ``Ts`` is T with its sign bit inverted when det is negative, and ``Pt = mul(tmax, |det|)``
     - 1 FMA
   * - Normalize
     - ``e = fma(-m, r0, 1.0)``, ``r = fma(r0, e, r0)``, ``t1 = mul(Ts, r)``, ``u1 = mul(U, r)``, ``v1 = mul(V, r)``
     - 5 FMA

The distance step uses the translated components before the shear (A[kz], B[kz] and C[kz]).
"Negative" for det means that its sign bit is set.

Normalization
-------------

The quotients T / det, U / det and V / det are formed from a reciprocal of the significand of det, and the exponent of det is applied afterwards.
A large determinant would otherwise give a reciprocal below 2^-126, which flushes to zero.

* ``m`` is ``|det|`` with its exponent field replaced by 127, a value in [1, 2).
* ``E`` is the exponent field of det minus 127.
* ``r0`` is the reciprocal seed of m (section Reciprocal seed).
  The two FMAs of the normalize step refine it by one Newton step to ``r``.
* ``t = scale(t1, -E)``.
  ``u`` is ``scale(u1, -E)`` and ``v`` is ``scale(v1, -E)``, each with its sign bit inverted when det is negative.

``scale(x, k)`` multiplies x by 2^k by adding k to the exponent field, without rounding.
A zero, infinite or NaN x is returned unchanged.
A result below 2^-126 in magnitude becomes zero with the sign of x, and a result above the range becomes infinity with the sign of x.
The quotients are not correctly rounded divisions, so the sequence above, and not exact division, defines the bits of t, u and v.

Reciprocal seed
---------------

The seed is a linear interpolation over 64 segments of [1, 2), good to about 14 bits, and is defined on integers.

* ``f`` is the 23-bit fraction field of m, ``i = f[22:17]`` and ``g = f[16:8]``.
* ``C0[k] = (2^23 div (64 + k) + 1) div 2`` for k from 0 to 64, where div is integer division rounding down.
* ``D = C0[i] - C0[i + 1]`` and ``R = C0[i] - ((D × g) >> 9)``.
* The seed is R × 2^-16.

R lies in (2^15, 2^16], so the seed is representable in FP32 and lies in (0.5, 1].

Hit decision
------------

A triangle is a hit when all of these hold:

* none of U, V, W, det, T and Pt is a NaN,
* det is not zero,
* each of the three edges passes the edge rule below,
* ``Ts > 0`` and ``Ts < Pt``, which is 0 < t < tmax without a division.

An edge passes when its edge function has the sign of det, that is, both are greater than zero or both are less than zero.
When an edge function is exactly zero (+0 or -0), the tie rule decides.
The edges run between the sheared points (Px, Py).
U runs from B to C, V from C to A and W from A to B.
An edge from P to Q is owned when ``Qy > Py``, or when ``Qy == Py`` and ``Qx < Px``.
A zero edge function passes when the edge is owned and det is positive, or when it is not owned and det is negative.
For two distinct points only one of the two directions of an edge is owned, and the sign of det follows the winding.
A point on an edge shared by two triangles is therefore inside one of them and not the other, whatever their windings.

A NaN in any input that the sequence uses reaches one of the checked values, so it gives a miss.
A hit returns t, u and v, and a miss returns t = u = v = 0.

Schedule
--------

The schedule fixes, for each value of ``FMA_UNITS``, the cycle in which each operation receives its operands and the unit that takes it.
It is the same for every triangle, so the tester has no stall and no hazard logic.
The tester RTL (``rtu_tester``) holds the tables for all three values.
Cycles are counted as follows:

* Cycle 0 is the first cycle in which the start bank holds the triangle.
  The sequencer pops the queue entry and loads the start bank at the end of cycle -1, the start edge, which is always the last cycle of a start interval.
  Triangles therefore start only on the interval grid.
* In the operand cycle the operand multiplexer drives the unit inputs, and the unit samples them into its input register at the end of that cycle.
* In the result cycle the unit output holds the result.
  It is the operand cycle plus 5 for an FMA and plus 4 for an addition, because the input register comes ahead of the unit latency.
* A consumer takes a value in its result cycle directly from the unit output, or later from a stage register.
* The slot is the operand cycle modulo the start interval.
  Each unit takes at most one operation in each slot, so triangles started on the grid never meet in a unit.
  Operations of one unit type in the same slot go to unit 0, 1 and 2 in the order of the table.
* The seed lookup, the checks of the hit decision, the exponent scale and the result write are integer logic, and each reads its inputs and delivers its result in the cycle given.

In the table, x, y and z are the components kx, ky and kz, which are permuted when the start bank and the batch context are loaded.
A[x] is a translated component and Ax a sheared value, as in section Operation sequence.
The tester forms ``t1 = mul(T, r)`` and applies the sign of det after the scale, as for u and v.
This gives the bits of ``mul(Ts, r)`` for every hit, because rounding to nearest is symmetric in sign, and a miss returns t = 0.

The result enters the result buffer at the end of cycle L - 1, where L is the latency from the start edge to the result buffer.
The output register loads it at the end of cycle L at the earliest, so ``res_valid`` rises in cycle L + 1 when the output register is free.

.. list-table:: Latency and result buffer depth
   :header-rows: 1
   :widths: 25 25 50

   * - ``FMA_UNITS``
     - L
     - Result buffer and header store, without the output register
   * - 1
     - 57 cycles
     - 4 entries
   * - 2
     - 52 cycles
     - 6 entries
   * - 3
     - 54 cycles
     - 8 entries

L is longer than the first estimate of about 40 cycles for two reasons.
Every dependent step on the critical path, from the translation through the Newton step to the final products, pays one cycle for the registered operand multiplexer.
The two adders are also reserved modulo the start interval, which delays the determinant chain.

.. list-table:: Schedule at ``FMA_UNITS`` = 2 (start interval 12 cycles)
   :header-rows: 1
   :widths: 40 15 10 17 18

   * - Operation
     - Unit
     - Slot
     - Operand cycle
     - Result cycle
   * - ``A[x] = sub(v0[x], o[x])``
     - adder 0
     - 3
     - 3
     - 7
   * - ``A[y] = sub(v0[y], o[y])``
     - adder 1
     - 3
     - 3
     - 7
   * - ``A[z] = sub(v0[z], o[z])``
     - adder 0
     - 0
     - 0
     - 4
   * - ``B[x] = sub(v1[x], o[x])``
     - adder 0
     - 1
     - 1
     - 5
   * - ``B[y] = sub(v1[y], o[y])``
     - adder 0
     - 2
     - 2
     - 6
   * - ``B[z] = sub(v1[z], o[z])``
     - adder 1
     - 1
     - 1
     - 5
   * - ``C[x] = sub(v2[x], o[x])``
     - adder 0
     - 4
     - 4
     - 8
   * - ``C[y] = sub(v2[y], o[y])``
     - adder 1
     - 2
     - 2
     - 6
   * - ``C[z] = sub(v2[z], o[z])``
     - adder 1
     - 0
     - 0
     - 4
   * - ``Ax = fma(-Sx, A[z], A[x])``
     - FMA 0
     - 7
     - 7
     - 12
   * - ``Ay = fma(-Sy, A[z], A[y])``
     - FMA 1
     - 7
     - 7
     - 12
   * - ``Bx = fma(-Sx, B[z], B[x])``
     - FMA 0
     - 5
     - 5
     - 10
   * - ``By = fma(-Sy, B[z], B[y])``
     - FMA 0
     - 6
     - 6
     - 11
   * - ``Cx = fma(-Sx, C[z], C[x])``
     - FMA 0
     - 8
     - 8
     - 13
   * - ``Cy = fma(-Sy, C[z], C[y])``
     - FMA 1
     - 6
     - 6
     - 11
   * - ``m1 = mul(Cx, By)``
     - FMA 0
     - 1
     - 13
     - 18
   * - ``m2 = mul(Cy, Bx)``
     - FMA 0
     - 11
     - 11
     - 16
   * - ``m3 = mul(Ax, Cy)``
     - FMA 0
     - 0
     - 12
     - 17
   * - ``m4 = mul(Ay, Cx)``
     - FMA 1
     - 1
     - 13
     - 18
   * - ``m5 = mul(Bx, Ay)``
     - FMA 0
     - 2
     - 14
     - 19
   * - ``m6 = mul(By, Ax)``
     - FMA 1
     - 0
     - 12
     - 17
   * - ``U = sub(m1, m2)``
     - adder 0
     - 6
     - 18
     - 22
   * - ``V = sub(m3, m4)``
     - adder 1
     - 6
     - 18
     - 22
   * - ``W = sub(m5, m6)``
     - adder 0
     - 7
     - 19
     - 23
   * - ``UV = add(U, V)``
     - adder 0
     - 10
     - 22
     - 26
   * - ``det = add(UV, W)``
     - adder 1
     - 4
     - 28
     - 32
   * - ``p1 = mul(U, A[z])``
     - FMA 0
     - 10
     - 22
     - 27
   * - ``p2 = fma(V, B[z], p1)``
     - FMA 0
     - 3
     - 27
     - 32
   * - ``p3 = fma(W, C[z], p2)``
     - FMA 1
     - 11
     - 35
     - 40
   * - ``T = mul(Sz, p3)``
     - FMA 0
     - 4
     - 40
     - 45
   * - ``Pt = mul(tmax, |det|)``
     - FMA 1
     - 2
     - 38
     - 43
   * - ``e = fma(-m, r0, 1.0)``
     - FMA 1
     - 10
     - 34
     - 39
   * - ``r = fma(r0, e, r0)``
     - FMA 1
     - 3
     - 39
     - 44
   * - ``t1 = mul(T, r)``
     - FMA 0
     - 9
     - 45
     - 50
   * - ``u1 = mul(U, r)``
     - FMA 1
     - 9
     - 45
     - 50
   * - ``v1 = mul(V, r)``
     - FMA 1
     - 8
     - 44
     - 49
   * - seed ``r0`` of m
     - seed table
     -
     - 33
     - 33
   * - edge ownership for the tie rule
     - compare
     -
     - 14
     - 14
   * - edge signs, det and NaN checks
     - compare
     -
     - 33
     - 33
   * - ``0 < Ts < Pt`` and NaN checks
     - compare
     -
     - 46
     - 46
   * - scale, hit decision and result write
     - final
     -
     - 51
     - 51

Result buffer
-------------

The result buffer and the store of per-triangle header fields have ceil((L + 2) × N / 24) + 1 entries, where N is ``FMA_UNITS``.
The depths for each N are listed in section Schedule.
Reservations then do not limit the start rate, and a result can still wait a few cycles at the allocator.
The output register loads the oldest finished result when ``res_valid`` is low or ``res_ready`` is high, and holds it while ``res_ready`` is low.
The entries do not include the output register, which frees an entry when it loads its result.
Behind a held ``res_ready`` at ``FMA_UNITS`` = 1, four results therefore wait in the buffer and one in the output register.

Top level
=========

Link input and packer
---------------------

The link input is a two-entry skid buffer, so ``trv_ready`` comes from a register.
The packer takes a header, reserves a leaf slot for it and then writes the leaf's triangles in batches of min(BATCH_MAX, remaining) triangles.
BATCH_MAX is sampled from CTRL when the header is accepted.
Each batch goes to the slice with the most credit among those that have at least count + 1 credits, with ties to the lower index.
The slice that took the previous batch is passed over while another slice has enough credit.
The header copy is written first, with the batch's count and the leaf tag, and the triangles follow unchanged.
A slice's credit starts at 256, drops by count + 1 for each batch and rises by one for each ``qw_credit`` pulse.
A leaf with no triangles writes nothing and completes at once.

While the packer expects a header, it accepts and discards any beat whose header marker (bit 383) is clear.
After a core reset it expects a header, so the rest of a record cut by the reset is dropped.

Rays and leaf slots
-------------------

Each lane has sixteen leaf slots, one for each 4-bit leaf tag, and four closest-hit registers, which its rays use in turn.
A slot holds the count of the leaf's triangles still out and a 2-bit ray index, which names the register that the leaf's results merge into.
A header takes the lowest free tag of its lane and loads the count and the lane's ray index, which for a ray-start header is already the new one.

A header with the ray-start flag moves the lane to its next register (ray index plus one, modulo four) and sets that register to no hit, t = tmax of the header, u = v = 0 and primitive ID 0.
The first header of a lane after a core reset always counts as a ray start.
The register that a new ray takes was last used by the ray four before it.
The packer therefore holds a ray-start header while the lane still has a leaf of that ray in flight, and holds any header while its lane has no free slot.
A leaf of one ray never merges into another ray's register, and a ray start stops the link only when the lane already has four older rays with leaves in flight.

Allocator and crossbar
----------------------

Each slice has a result FIFO at the junction, and its ``res_ready`` comes from a register.
The allocator looks at the first two entries of each FIFO, so a result for a busy lane does not block the result behind it.
It runs one iteration of request, grant and accept in each cycle, as in IQ switch scheduling, section i-SLIP.
Each slice requests the lanes of its two entries.
Each lane grants one requesting slice, the first at or after its rotating pointer.
Each slice accepts one grant, the lowest lane at or after its rotating pointer.
A pointer moves to one past the matched index, and only when the grant is accepted.
The 8 × 8 crossbar then writes at most one result into each lane and takes at most one result from each slice in a cycle.

Closest-hit update
------------------

The compare and update takes one cycle, so back-to-back results for one lane see each other.
A result with the hit bit set replaces the register of its leaf's ray when one of these holds:

* the register holds no hit,
* the result's t is smaller than the register's t,
* the two values of t are equal and the result's primitive ID is lower.

t and the primitive ID are compared as unsigned 32-bit integers, which orders t correctly because the t of a hit is not negative.
Equal t and equal primitive ID keep the register, and a miss leaves it unchanged.
The merged outcome is therefore independent of the order in which results arrive.
In the same cycle the result decrements the count of its leaf slot.

Completion and outputs
----------------------

A slot whose count is zero is complete.
A complete slot is eligible when no slot of an older ray of the same lane is in flight.
A lane therefore completes its rays oldest first.
Within one ray, leaves complete in any order, because traversal counts completions for each lane and the distance returned is the closest so far.
Completion picks among the eligible slots of all 128 round-robin.

The picked leaf loads the hit output register with the content of its ray's register and with the leaf's tag, and its slot is freed in the same cycle.
The distance of that leaf is the t of the same record.
It is presented only after the hit record has been accepted, so traversal does not learn that a ray is finished before the register file has its result.

Register port crossing
----------------------

The configuration and statistics registers are in the ``clk`` domain, and the register port uses a four-phase handshake on ``reg_clk``.
The request level crosses into ``clk`` through the two-flop synchronizer ``rtu_sync2``, the core performs the access and raises an acknowledge level, and that level crosses back in the same way.
The address, the write flag, the write data and the read data are held stable by the handshake, so they cross as qualified data bounded to one core period.
The request synchronizer, the acknowledge level and the read-data register are not reset by the core reset.
The acknowledge level falls only when the synchronized request is low, so a core reset cannot end a handshake by itself.
The outcomes at the ports are specified in Rufiji-RTU interface, section Resets.

Core reset
----------

The top registers ``rst_n`` at its boundary and passes the registered reset straight to the slices, which register it again at theirs.
The top holds its logic in reset for a further stretch after ``rst_n`` rises.
The slices have therefore been reset, and have cleared their credit and result outputs, before the top leaves reset.
Credits and results from before the reset cannot reach the restarted top.
A core reset discards all leaves in flight.

Floorplan
=========

Slice floorplan
---------------

The slice is a rectangle (section Slice outline) with all its signal pins on one of its short edges, the port edge.
The three SRAMs stand upright (84 um tall) along the opposite edge.
All signal pins of ``fakeram_256x128`` are on one of its 84 um sides.
Two macros are mirrored to face one shared channel of about 16 um, and the third faces a separate channel of about 8 um.
The read-data end of each macro points toward the tester.
The channels are open to placement, because the SRAM inputs need hold buffers there.
The row of macros takes about 74 um of the width, and the tester fills the area between the macros and the port edge.

Die
---

The die is an L made of two rows of slices with a spine between them (section Die outline).
The lower row holds, from west to east, slices 3 and 4, the top column, which has the outline of a slice, and slices 5, 6 and 7.
The spine is 60 um tall and runs the full width above the lower row.
The upper row holds slices 0, 1 and 2 above the west half, with slice 2 directly above the top column.
The notch in the northeast corner, three columns wide and one slice tall, is the L1 and texture block.
It carries placement and routing blockages on all layers.
Plain channels between slices are 10 um.

The upper row is placed R0 with its port edges facing down, and the lower row MX with its port edges facing up.
The ports of all slices therefore face the spine, and the write-bus pins of the two slices in one column line up.

Top column and spine
--------------------

The clock, reset and link ports are on the south edge beside the top column, and the register port, ``reg_clk``, ``reg_rst_n`` and the scan ports are on the west edge.
The top column holds the link input and the packer near the south edge.
The result FIFOs, the allocator, the crossbar, the closest-hit registers and completion sit at its north end, at the junction, where the spine meets the notch corner and the result buses converge.
The write bus leaves the junction both ways along the spine.
The farthest slices, 0 and 7, are two and three column pitches from the junction, about 240 um and 360 um.

Slices route on M1 to M6.
The top routes on M2 to M7 in the top column and the spine, and only on M7 over the slices, so top-level wires cross slices vertically.
All horizontal top-level buses run in the spine.
The write bus may take a pipeline register in the spine, because writes are credit based, and the result path has no spare cycle left (section Result latency).

Power and clock
===============

Slices have M1 and M2 rails, M5 and M6 straps, and their supply pins on M6.
Each SRAM's M4 supply pins join M5 straps over it.
The top adds rails and M5 and M6 straps in the top column and the spine, and an M8 and M9 mesh over the whole L.
The mesh meets the slices' M6 straps through stacked vias.
M8 straps are 1.6 um wide every 10.8 um, M9 straps 1.8 um wide every 6.0 um (the deck allows 2 um at most), and M8 runs over the slices too, so that current spreads sideways above a slice and not only in the slice's M6.

The core clock enters on the south edge under the top column.
The top's registers get a tree from the tree builder, and the eight slice clock pins get a distribution of their own, which is built before that tree.

The slice pins stand in six columns at the column pitch p (122.688 um), symmetric about the junction, with the upper row's pins on its south edge and the lower row's on its north edge, 60 um apart across the spine.
Every pin is reached over six buffers, and each buffer drives p/2 of spine wire.

.. list-table::
   :header-rows: 1

   * - Stage
     - Position from the junction
     - Cell
     - Drives
   * - root
     - 0
     - BUFx24
     - both trunks
   * - trunk 1 and 2
     - p/2 and p on each side
     - BUFx12f
     - the next trunk buffer
   * - trunk 3
     - 3p/2, at the side's middle column
     - BUFx16f
     - three branch buffers
   * - branch
     - p (inner column), 2p (middle and outer column)
     - BUFx12f
     - two leaf buffers at its column
   * - leaf
     - at its column, 10 um inside the spine from its pin
     - BUFx12f
     - one slice clock pin over a 10 um stub

The branch of the middle column turns back at 2p, so that its wire equals the others'.
A column with one slice has a dummy leaf buffer where the second pin would be, so that every branch buffer has the same load.
The root's input joins the built tree at the net whose arrival puts each slice's flip-flops nearest the top registers' mean clock arrival, at SS and FF, with the slice's insertion delay taken from its timing view.
The distribution and the slice's own tree are longer than the top registers' tree, so the top's tree is then delayed behind that net by buffers (BUFx12f), one at a time while each brings the worst offset nearer zero.
Clock nets are routed on M4 to M7, and the placement estimate of a clock wire uses the mean resistance and capacitance of those four layers. With every stage driving no more than p/2 of wire, the spread of those layers changes a stage by a few ps. Held to M6 and M7 alone, the top's clock nets overflowed M6 at the junction in global routing.

Clock gates are ``ICGx1`` cells with their SE pin on ``scan_en``, behind the wrapper ``rtu_clock_gate``.
Scan flip-flops replace the mapped flip-flops after synthesis, and the chains are listed in Rufiji-RTU interface, section Scan.

Derived sizes and margins
=========================

Slice outline
-------------

Utilization is the area of the standard cells, taps included, and of the SRAMs over the core area.
This is the figure that OpenROAD and the sign-off command report.
The first estimate took 27,000 cells at an assumed average of 0.13 um² each.

.. list-table:: First estimate
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Area
   * - Standard cells
     - 27,000 × 0.13 um² = 3,510 um²
   * - SRAMs
     - 3 × 16.72 um × 84 um = 4,213 um²
   * - Placed area
     - 7,723 um²
   * - Core area at 53%
     - 7,723 um² / 0.53 = 14,572 um²
   * - Outline
     - 100 um × 146 um = 14,600 um²

The outline of 100 um by 146 um is 53% only in this sense.
The same cells would fill 34% of the core less the SRAMs.

The first synthesis confirms the average cell area but not the count (section Sizing parameter).
Its 4,745 um² of standard cells and the SRAMs need a core of (4,745 + 4,213) um² / 0.53 = 16,902 um².
At the aspect of the first estimate (1.46) that is a core of about 107.6 um by 157.1 um, and with 1.08 um from the core to the edge the slice outline is about 109.8 um by 159.3 um.
These figures are estimates until placement.
The scan flip-flops, taps and endcaps are added after synthesis and raise the utilization (56% in the first placement at about this outline).
The final outline is fixed at RTL freeze from the placed slice with its scan flip-flops.

The width takes the macro row (section Slice floorplan) with room for the tester beside it.

Spine width
-----------

The spine is widest in use just west of the junction, where the buses of slices 0, 1, 3 and 4 pass.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Wires west of the junction
     - Count
   * - ``qw_data``, common to all slices
     - 384
   * - ``qw_valid`` and ``qw_credit``, 2 per slice
     - 8
   * - ``res_valid``, ``res_data`` and ``res_ready``, 138 per slice
     - 552
   * - ``scan_in`` and ``scan_out``, 8 per slice
     - 32
   * - reset, ``scan_en`` and the clock trunk
     - 3
   * - Total
     - 979

The horizontal layers in the spine are M2, M4 and M6.
M2 has seven tracks in each 0.27 um row, one of them under the power rail.
The M6 straps are assumed to follow the kit's block grid (a pair of 0.288 um straps every 4.32 um), which takes about one sixth of the M6 tracks.
The global router keeps back a quarter of each layer.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Layer
     - Tracks in 40 um
     - Signal tracks
   * - M2
     - 148 rows × 6
     - 888
   * - M4
     - 40 um / 0.048 um
     - 833
   * - M6
     - 40 um / 0.064 um, less straps
     - 520
   * - Total
     - after the router's quarter
     - 1,681

The 979 wires take 58% of the 1,681 usable tracks along the two slice columns west of the junction.
At 30 um the same wires would take 78%, before the repeaters and the vertical taps to the slice pins take their share, so the spine was planned at 40 um.

The first top run with a clock tree (top-11) did not route at 40 um.
The global router's overflow sat just east of the junction, where the buses of slices 5 to 7 meet the top column and the spine also holds the crossbar, closest-hit and result FIFO cells at 55% to 63% density with their hold buffers (1,964 of the 3,755 overflowing tracks within 40 um of that corner).
The bus count alone was right, but the top's own logic and its local wiring share the same tracks near the junction.
The spine is therefore 60 um, which adds half again to its horizontal tracks and leaves the junction room for that logic.

Die outline
-----------

The die outline follows from the slice outline, W wide and H tall.
The lower row holds five slices and the top column, each W wide, with five channels of 10 um, and the height is two slice rows and the 60 um spine (section Spine width).
The upper row holds three columns and two channels, so the notch is 3 W + 30 um wide and H tall.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Dimension
     - Formula
     - Current estimate
   * - Die width
     - 6 W + 5 × 10 um
     - 6 × 109.8 um + 50 um = 709 um
   * - Die height
     - 2 H + 60 um
     - 2 × 159.3 um + 60 um = 379 um (380.97 um on the row grid)
   * - Notch
     - (3 W + 30 um) × H
     - 361 um × 160 um
   * - Area of the L
     - die less notch
     - 213,300 um²

The original estimate for the top was 18,000 cells.
A first synthesis of the top with the slice as a black box, four closest-hit registers per lane and no scan insertion gives about 49,100 cells and 7,200 um² of standard cells, an estimate until placement.
With scan insertion the top's synthesis gives about 55,000 cells (54,876 in run top-15), so the top's planned size is corrected from 18,000 to about 55,000 cells, and the sign-off's cell ceiling for the top is twice that (110,000), as for the slice.
That fills about 41% of the top column, which still leaves room at the junction for the repeaters and register stages of the converging buses.

Port budgets
------------

All eight slice instances share one set of port budgets.
Of the 1,176 ps period, 55% (647 ps) is outside the slice and 45% (529 ps) inside.
The outside part must cover the worst of the eight placements, which is slice 7 for the write bus and the result bus.
Every slice port except ``res_ready`` is registered at its pin, so the inside part holds little more than the wire between pin and register.
``res_ready`` enables the slice's output register and result buffer directly.
The set is rebudgeted once from flat timing with extracted parasitics, and timing closes with the rebudgeted set unchanged.

.. list-table::
   :header-rows: 1
   :widths: 25 12 15 48

   * - Port group
     - Direction
     - Outside
     - Path outside the slice
   * - ``qw_valid``, ``qw_data``
     - in
     - 647 ps
     - packer register, up the top column and along the spine, about 520 um to slice 7
   * - ``res_valid``, ``res_data``
     - out
     - 647 ps
     - along the spine to the top result register at the junction, about 360 um from slice 7
   * - ``res_ready``
     - in
     - 647 ps
     - from the registered ready of the result FIFO at the junction
   * - ``qw_credit``
     - out
     - 647 ps
     - to the credit counter of the packer
   * - ``rst_n``
     - in
     - 647 ps
     - from the top's reset register
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - in, out
     - 4 ns
     - shift mode, against the 10 ns shift clock

If flat timing shows that the write bus does not reach slices 0 and 7 within its part, the bus takes a spine register.

The rebudgeted set comes from the budget table on the final netlists and extraction of run top-13 after its ECO (runs/budget-top13): each group's worst outside part over the eight placements, plus 30 ps, rounded up to 5 ps, where that exceeds the first set's 647 ps.
For hold, each group whose outside part fell below zero somewhere gets that much plus 15 ps as an external hold time.
constraints/rtu_slice_func.sdc carries it from commit 8081f73 on, first in run slice-9; run slice-8 was signed off with the first set.
Flat timing of top-13's final netlists with slice-9's (runs/budget-top13-slice9) meets the rebudgeted set in every group and instance, with at least +0.034 ns at setup (u_slice7 qw_data and res_valid) and +0.015 ns at hold (u_slice4 res_data); slice-9 itself was not signed off (runs/slice-9.rst); run slice-10, the same slice with the ECO in two rounds, is signed off with the rebudgeted set (runs/slice-10.rst).
Flat timing of top-15's final netlists after its third ECO round with slice-10's (runs/budget-top15r3-slice10) leaves u_slice7 qw_credit 18 ps under its setup budget, and every other group in every instance within its budget.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Port group
     - Direction
     - Worst outside, setup (ns)
     - Worst outside, hold (ns)
     - Rebudgeted set
   * - ``qw_valid``
     - in
     - 0.336 (slice 5)
     - 0.077 (slice 2)
     - 647 ps, hold 0 (unchanged)
   * - ``qw_data``
     - in
     - 0.738 (slice 7)
     - 0.067 (slice 2)
     - 770 ps, hold 0
   * - ``res_ready``
     - in
     - 0.456 (slice 6)
     - 0.095 (slice 4)
     - 647 ps, hold 0 (unchanged)
   * - ``rst_n``
     - in
     - 0.541 (slice 7)
     - 0.108 (slice 2)
     - 647 ps, hold 0 (unchanged)
   * - ``qw_credit``
     - out
     - 0.561 (slice 7)
     - 0.032 (slice 4)
     - 647 ps, hold 0 (unchanged)
   * - ``res_valid``
     - out
     - 0.807 (slice 7)
     - -0.006 (slice 4)
     - 840 ps, external hold 21 ps
   * - ``res_data``
     - out
     - 0.449 (slice 7)
     - -0.004 (slice 4)
     - 647 ps, external hold 19 ps

The inside part left to the slice is then 406 ps for ``qw_data`` and 336 ps for ``res_valid``, each registered at its pin.

IR drop
-------

The drops of the two levels add, because a slice's rails hang from the top's mesh.
Of the 3% limit, 1% is given to the slice grid, from its M6 supply pins to the rails, and 2% to the top's grid, from the M8 and M9 mesh to the slices' M6 pins.
Each SRAM is taken at 3 mW.

The top's drop is analysed with the chip's supply bumps as the only sources.
The bumps stand on a 45 um array over the block, VDD and VSS alternating as on a checkerboard, so each rail has a bump every 64 um on the diagonals.
A bump's 16 um pad covers two or three M9 straps of its rail, which it feeds at three points along each.
Bumps over the notch belong to the L1 and texture block and are not counted.
scripts/bump_sources.tcl prints these feed points from the top's floorplan for the sign-off configuration.

The sign-off of run top-12, with M9 straps of 1.6 um every 10.8 um and no M8 over the slices, read 3.67% on VSS (25.7 mV, inside slice 0), against the top's 2%, and could not analyse VDD, whose grid was not in one piece.
The mesh was then widened as above.

Power
-----

The sign-off reports power in mode func at TT, from the activity of a simulated workload, with each SRAM at 3 mW, so both figures are estimates.
The slice takes 30.05 mW with the activity of the slice testbench's stream run (run slice-11, the layout of slice-10, commit 0f99421).
The unit takes 263.5 mW with the top's activity from the testbench workload run, of which 240.4 mW are the eight slices at the slice's own figure and 23.1 mW the top's cells (run top-15 after its three ECO rounds, commit a1d809b; Rufiji-RTU integration notes, section Power).
The slices are not counted under the unit's workload, and glitch power is left out.
The release build's top has no power figure yet.

Result latency
--------------

The slice's own latency is L + 1 cycles from a triangle's start edge to ``res_valid`` when the output register is free (section Schedule).
Cycle 0 is the cycle in which a slice drives ``res_valid`` from its output register.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Result path without contention
   * - 0
     - slice output register
   * - 1
     - result FIFO entry at the junction
   * - 2
     - allocator match registered (the entry it takes and its lane)
   * - 3
     - crossbar register beside the closest-hit registers
   * - 4
     - closest-hit register and leaf count updated
   * - 5
     - ``hit_valid`` at the port
   * - 6
     - ``dist_valid`` at the port, one cycle after the hit record is accepted

The limit of 6 cycles counts from the slice's ``res_valid`` to ``dist_valid``, so no cycle is left.
The crossbar register was added after the first top placement and clock tree.
Without it the crossbar, the distance compare and the clock-gate enable of the closest-hit registers shared one cycle with about 300 ps of spine wire at its start, and the gate's clock comes earlier than its registers' by the gated branch of the tree (the enable missed by about 400 ps at SS with the first built tree).
With it the allocator no longer copies the matched entry either, because the FIFO keeps the entry unchanged for the cycle after its pop, which takes the 133-bit select off the arbitration path.
The project's latency test (tests/latency) measures 6 cycles on the RTL.

Throughput
----------

Eight slices at one triangle per 12 cycles give 8 / 12 = 0.667 tests per cycle at ``FMA_UNITS`` = 2.
A leaf of n triangles in k batches takes n + k cycles of the write bus, one for each triangle and one for each header copy, and the link follows it.
A leaf without triangles writes nothing but takes two cycles of the link, because the packer takes at most one header every other cycle.
A leaf of 8 triangles at BATCH_MAX 4 gives 8 / 10 = 0.8 triangles per cycle, above the rate of the slices.

BATCH_MAX is held to 3 to 16.
Full batches of b triangles give at most b / (b + 1) triangles per cycle, which is 0.75 for b = 3.
At b = 2 the rate would equal that of the slices with no margin, and any short batch would fall below it.
No leaf from traversal has more than 16 triangles, so a larger batch would not be used, and 16 is the longest burst that the queue prefetch covers.

These rates hold only while ray starts do not stop the link.
A ray-start header waits at the packer while the ray four before it on its lane still has a leaf in flight (section Rays and leaf slots), and the link stops behind it.
With leaves of 12 to 16 triangles at BATCH_MAX 16 the queues hold about 2,000 entries, and the last leaf of an older ray can sit near the back of them.
With two registers per lane a ray start waited for the ray before the previous one, and the slices drained and idled during the wait.
Four registers per lane give an older ray three ray starts of time to drain.

The table gives the tests per 1,000 cycles measured with the top testbench, the real slices and ``FMA_UNITS`` = 2, with two and with four registers per lane.
The rows named by a testbench run are the committed runs, which measure over a window of the input beats that leaves out the drain at the end of the run.
The other rows are traffic built for this measurement with the case generator's random-lane routine at other ray-start rates, and are not kept in tests/cases.

.. list-table:: Throughput against ray-start rate
   :header-rows: 1
   :widths: 40 18 21 21

   * - Traffic
     - Ray start
     - Two registers
     - Four registers
   * - test=batch16, random lanes, leaves of 12 to 16, BATCH_MAX 16
     - 1 leaf in 4
     - 647.3
     - 666.7
   * - built, as test=batch16
     - 1 leaf in 2
     - 511.5
     - 667.7
   * - built, as test=batch16
     - 3 leaves in 4
     - 431.3
     - 650.3
   * - built, as test=batch16
     - every leaf
     - 372.9
     - 631.4
   * - built, random lanes, leaves of 4 to 8, BATCH_MAX 4
     - 1 leaf in 4
     - 546.8
     - 666.6
   * - built, as the row above
     - 1 leaf in 2
     - 456.1
     - 660.4
   * - built, as the row above
     - 3 leaves in 4
     - 382.8
     - 644.7
   * - built, as the row above
     - every leaf
     - 311.5
     - 596.7
   * - test=workload, lanes start rays in waves
     - about 1 leaf in 4
     - 666.7
     - 666.4

Four registers do not remove the limit.
When a ray starts on three leaves in four or more, the rate with four registers stays below the throughput target (section Targets) at both batch sizes.
The target is set on the testbench workload, which meets it.

Queue prefetch
--------------

The longest write burst into one slice is 17 cycles, a batch of 16 and its header copy.
No entry reaches the tester during the burst and the one cycle of read latency after it, 18 cycles in all.
At a start interval of 12 cycles the tester starts at most two triangles in 18 cycles.
The three entries held ahead of the tester cover these two starts even when one of the three is a header copy.
At ``FMA_UNITS`` = 3 the tester can start three triangles in that time, so a header copy among the held entries can delay one start by up to 2 cycles.

Sizing parameter
================

The size parameter is ``FMA_UNITS``, the number of FMA units in each tester, and 1 to 3 are accepted.
Each triangle needs 22 FMA operations and 14 additions, so the start interval is 24 / N cycles and the two adders have 48 / N slots per triangle.
At N = 3 the slices could test 1.0 triangle per cycle, above what the write bus delivers (section Throughput).

The cell figures come from the first synthesis of the slice with the project's synthesis script, ASAP7 SS libraries, LVT cells first with SLVT allowed, and the hierarchy flattened, before scan insertion.
They count standard cells only.
The synthesis report adds the three SRAMs as three cells of 1,376 um² each (their Liberty area).
The figures are estimates until placement.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 24 30

   * - ``FMA_UNITS``
     - Start interval
     - Adder slots
     - Standard cells
     - Standard-cell area
   * - 1
     - 24 cycles
     - 48
     - 27,478
     - 3,620 um²
   * - 2
     - 12 cycles
     - 24
     - 35,979
     - 4,745 um²
   * - 3
     - 8 cycles
     - 16
     - 44,597
     - 5,870 um²

N = 1 comes nearest the original estimate of 27,000 cells per slice.
Its start interval of 24 cycles limits eight slices to 8 / 24 = 0.333 tests per cycle, below the specification's sustained throughput of 660 tests per 1,000 cycles.
Choosing it would cut the function to meet a cell estimate.
N = 2 is the nearest value that meets every target, and it is the chosen default.
The planned size is therefore about 36,000 cells per slice, and with the top (section Die outline) the unit is about 8 × 36,000 + 55,000 = 343,000 cells.

RTL freeze
----------

RTL freeze is declared at commit 53638f1, the crossbar register of design review row G.
Later RTL changes need a reason from a report, a review or a failing test.

Changes after the freeze:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - The AND gates with ``scan_en`` on the slice chains' inputs and outputs at the top move from the layout's scan stitching into ``rufiji_rtu.v``.
     - The sign-off run on the layout of run top-12 failed equivalence: with ``scan_en`` held at 0, the 32 slice ``scan_in`` pins were 0 in the layout and the ``scan_in`` ports in the synthesized netlist. With the gates in the RTL both netlists hold them. The function is unchanged in mode func, and the chains are unchanged in mode shift.
   * - rtu_fadd and rtu_fma take their leading zero counts from one module, ``rtu_lzc`` (commit ea1b8dd), and their result word from one module, ``rtu_fp_result`` (commit 53f489c).
     - The code-repetition report named the copied count tree and result select as known weaknesses. Yosys proved each unit equal to its earlier version (a SAT miter on the count at 32 and 128 bits, and equiv_make, equiv_simple and equiv_induct on both units), so the function is unchanged; the synthesized slice changed (34,994 cells against 35,979), and the slice was built and signed off again (run slice-13).
   * - The slice's sequencer frames queue entries by counting the batch's triangles, and the slice no longer registers or stores bit 383 (commit 5a0d5da).
     - A triangle beat with bit 383 set, which the unit must take as a triangle, was taken as a header copy, lost its result and relabelled the rest of its batch (design review row J, slice and top testbenches, test=marked). The slice and the top are laid out again (runs slice-15 and top-20).

The slice outline follows from the placed slice with its scan flip-flops, taps and SRAMs, 9,441 um² in run slice-7, at 53% of the core and the aspect of the first estimate (flow/scripts/slice_outline.tcl on the placed database).

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - Slice core
     - 110.484 um
     - 161.460 um
     - 17,839 um²
   * - Slice
     - 112.644 um
     - 163.620 um
     - 18,431 um²
   * - Die
     - 727.812 um
     - 389.610 um
     - 283,563 um²

The die follows from the slice as in section Die outline, with channels of 10.044 um and a spine of 60.21 um.
The runs slice-7 and top-12 used the earlier slice outline of 109.782 um by 159.3 um, with a die of 711.99 um by 380.97 um, at which the placed slice was at 55.8%.
Runs slice-8 and top-13 take the frozen outline; the placed slice of slice-8 is at 53.0% (scripts/check_floorplan.tcl with RTL_FREEZE=1).
