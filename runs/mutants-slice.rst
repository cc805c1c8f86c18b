Slice mutants: survivors answered by the slice case
===================================================

The first run of the slice's mutant check caught 25 of 30 mutants over all modules (85% needed) and passed the control draw::

   FAIL  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught

The survivors were a bit of the reciprocal seed's Booth step, the adder's far-shift threshold (26 changed to 24), a bit of the FMA's late-subtract sum, the underflow flag of FMA unit 1 and the NaN test inside the edge tie rule.
The slice case then grew from 310 to 1,732 triangles: translations with exponent differences of 23 to 28, products and sums that flush or overflow on each unit, edge cancellations and exact ties, infinite coordinates, and eight determinants in each of the 64 seed segments.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - seed 1, all modules
     - 25 of 30
     - 29 of 30
   * - seed 1, control logic
     - passed
     - 20 of 20
   * - seed 2, all modules
     - not run
     - 29 of 30
   * - seed 2, control logic
     - not run
     - 19 of 20

Line and branch coverage of the slice is 100%.
Three survivors remain, each of which can change no output: the NaN test in the tie rule only differs for an infinite coordinate, which makes its edge NaN or infinite and never exactly zero; the overflow mux of FMA unit 1 gives the same bit pattern as infinity; and an inverted start-slot bit is always read back in its correct value because the hold interval is odd.
The check could not prove these within its time limit.
