Slice runs slice-4 and slice-5: clean rebuild and hold ECO
==========================================================

slice-4 rebuilt the slice from the committed settings through ``make slice-route`` with every earlier result removed.
It reproduced slice-3 cell for cell (6,557 hold buffers at the clock tree, 794 more at global route, no routing violation after seven iterations, 60% utilization).
Timed from one extraction with both corners loaded and the committed SDC of mode func, it gave slow setup +18.5 ps (``qw_valid`` into the write-data register, against the 647 ps input budget), slow hold +17.8 ps and fast hold +5.3 ps.
The -14.6 ps of slice-3 at SRAM write-data pins did not appear with this method.

slice-5 is the scripted ECO stage on the routed database (``flow/rtu_slice/eco.tcl``).
It reads the extraction made in a session of its own, because ``extract_parasitics`` drops the router's patches: a first try that extracted inside the ECO session gave 512,097 violations in the first routing iteration and was stopped.
The stage repaired hold to a margin of 10 ps with 185 buffers, legalized with every unchanged cell locked (at most 3.0 um of movement), rerouted 374 nets and ended with no routing violation after four iterations, in 13 minutes.

.. list-table::
   :header-rows: 1

   * - Mode and check (ps)
     - Before
     - After
   * - func, slow setup
     - +18.5
     - +18.5
   * - func, slow hold
     - +17.8
     - +18.6
   * - func, fast hold
     - +5.3
     - +9.7
   * - shift, fast hold
     - +5.7
     - +9.9

With ``scan_en`` left free, as the flow times it, slow setup falls from -3.5 to -16.3 ps on the paths from ``scan_en`` to clock-gate SE pins; ``scan_en`` is constant in both sign-off modes, so these paths are not timed there.
