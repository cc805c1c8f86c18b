Run top-20: the top against the views of slice-15
=================================================

The top's own RTL is that of top-19, but its slices are those of slice-15, whose sequencer frames queue entries by counting (commit 5a0d5da, runs/slice-15.rst), so the top was laid out again against slice-15's views.
The build ran in the clean checkout of slice-15 (``make -j2 slice-views top-synth``, then ``make -j2 top-finish`` beside the slice's sign-off), at 5a0d5da, with 12 threads for the top's stages and 14 for its routes.
The clean checkout took 654ec60 at 16:40 and 15c79f0 at 18:04; neither changes an input of the top's stages.

.. list-table:: top-20 stages
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 3 min (14:36 to 14:39, beside the slice's synthesis)
   * - floorplan
     - 1 min (16:37 to 16:38, after the slice's views)
   * - placement
     - 22 min (to 17:00, beside the slice's sign-off on 3 threads)
   * - clock tree
     - 15 min (to 17:15, beside the slice's sign-off)
   * - global routing with its repair
     - 39 min (to 17:54, beside the slice's sign-off with ``--record``)

The clock tree stage took 176 hold buffers.
The repair after global routing found 1,422 slew violations and one capacitance violation, resized 606 cells and added 1,175 buffers on 863 nets (top-19: 1,414, 627 and 1,065 on 841).
Its slew split then took one net::

   eco: slew split net19684: 8 loads 121.9 um from place19685, repeaters slew_split_1
   eco: 1 nets split for slew

The global route holds 1,363,755 um without overflow (top-19: 1,356,129 um).
The detailed route began at 17:54 on 14 threads, beside the slice's sign-off runs until 18:51.
Its first iterations left 32,580 and 5,382 violations (top-19: 33,682 and 5,829), and at 20:03 the third was at 80% with 4,105 (top-19: 4,614 after it).
The first iteration took about 50 minutes (top-19: 29), the second about 45.
The route, the three-round ECO, finish and the top's sign-off were still to run when this was written, so no figure of the routed top is read here.
