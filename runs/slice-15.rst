Run slice-15: the slice with count framing, from an empty build folder
=====================================================================

The slice's sequencer took every queue entry with bit 383 set as a header copy, so a triangle beat with the marker set lost its result and relabelled the rest of its batch (design review, row J).
Commit 5a0d5da frames the entries by counting and drops bit 383 from the slice's boundary register, SRAM write data and prefetch entries, so the slice and the top were laid out again.
The build folder of runs slice-14 and top-19 did not survive a change of machine, so the build began from an empty folder: ``make -j2 slice-views top-synth`` in a clean checkout at 5a0d5da on 26 December 2026 at 14:36, 14 threads, on a machine with 15 cores and 47 GB.
None of the commits after 5a0d5da up to 654ec60 changes an input of the slice's stages.

.. list-table:: slice-15 stages
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 3 min (to 14:39, beside the top's synthesis)
   * - floorplan, placement
     - 6 min (to 14:45)
   * - clock tree
     - 3 min
   * - global routing with its repair
     - 10 min (to 14:58)
   * - detailed routing, fill (12,486, 1,669, 1,180, 43 and 0 violations)
     - 35 min (to 15:33)
   * - extraction ahead of the ECO
     - under 1 min
   * - ECO, two rounds
     - 44 min (15:34 to 16:18; routes of 16 and 20 min)
   * - finish
     - 4 min
   * - views, SS, FF and TT
     - 15 min (to 16:37)

The stages took 2 h 1 min, against 1 h 4 min for slice-14 on the machine before.
The ECO's reports, at SS and FF with 5% derates on each round's extraction::

   eco before slow: setup WNS 1.1 ps TNS 0.0 ps, hold WNS 17.8 ps TNS 0.0 ps
   eco before fast: setup WNS 132.0 ps TNS 0.0 ps, hold WNS -1.8 ps TNS -5.2 ps
   eco: 6 new or resized cells, 12 nets rerouted                                   (round 1)
   eco after slow: setup WNS -15.3 ps TNS -104.1 ps, hold WNS 17.3 ps TNS 0.0 ps
   eco after fast: setup WNS 124.9 ps TNS 0.0 ps, hold WNS -1.5 ps TNS -3.6 ps
   eco: 372 new or resized cells, 743 nets rerouted                                (round 2)
   eco after slow: setup WNS -1.8 ps TNS -1.8 ps, hold WNS 18.4 ps TNS 0.0 ps
   eco after fast: setup WNS 144.6 ps TNS 0.0 ps, hold WNS 9.3 ps TNS 0.0 ps

Setup before the ECO is 10.2 ps worse than slice-14's (+11.3 ps), and round 1's route cost another 16 ps at SS, which round 2 took back with 372 cells (slice-14: 231).
The flow's last figure at SS is -1.8 ps, while the sign-off, with its own derates, reads +25.5 ps.

Sign-off
--------

``signoff run signoff/rtu_slice.toml -j 3`` in the clean checkout at 654ec60 (16:41 to 17:18, beside the top's placement and clock tree)::

   PASS  slack        36 of 36 items passed, 689 s
   PASS  electrical   13 of 13 items passed, 689 s
   PASS  ir           2 of 2 items passed, 835 s
   PASS  drc          3 of 3 items passed, 1706 s
   PASS  mutants      2 of 2 items passed, 1738 s
   FAIL  record       14 of 15 items passed, 0 s
           fail wire_length_um: 2.4845e+05, recorded as 2.4239e+05 (within 4.85e+03)
   figures: bench_slice_results_per_kcycle=83.3 synth_cells=35693 die_area_um2=18431 core_area_um2=17839
            cell_area_um2=5827.4 wire_length_um=2.4845e+05 power_mw=30.073 period_ns=1.176
            setup_slack_ns=0.025514 hold_slack_ns=0.00928 timed_endpoints=23966 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL rtu_slice (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels

Every check of the layout passes; the record check fails because the new netlist moved the wire length 2.5% from the figures of slice-14 in runs/signoff.csv.

``signoff run signoff/rtu_slice.toml -j 3 --record`` on the same layout (17:19 to 18:03) wrote the run's figures to runs/signoff.csv::

   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rtu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Its figures equal the first run's.

``signoff run signoff/rtu_slice.toml -j 3 --release`` in the clean checkout at 15c79f0, with the new figures recorded (18:04 to 18:51, beside the top's detailed route)::

   PASS  faults       5 of 5 items passed, 722 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS rtu_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

.. list-table:: sign-off figures
   :header-rows: 1

   * - Figure
     - slice-14 (576132e)
     - slice-15
   * - setup, SS
     - +34.4 ps
     - +25.5 ps, res_ready to res_data_q[13]
   * - hold, FF
     - +6.7 ps
     - +9.3 ps, a scan link into the prefetch entries
   * - slew, SS (limit 320 ps)
     - 0 pins over
     - 0 pins over, worst 287.6 ps
   * - IR drop, VDD and VSS
     - 0.31%, 0.38%
     - 0.30%, 0.33%
   * - power, TT, test=stream
     - 29.83 mW
     - 30.07 mW (an estimate, since each SRAM counts at 3 mW)
   * - cells at synthesis
     - 34,994
     - 35,693
   * - wire length
     - 242,390 um
     - 248,450 um
   * - mutants, slice bench
     - 30 of 30
     - 30 of 30
   * - bench runs
     - 4
     - 5, with test=marked

scripts/check_vt.tcl on the final database gives 1,695 of 42,563 standard cells SLVT (4.0%), and 4.5% on the placed one.
The lock check reads N/A, since the clean checkout does not stand where the specification's lock folder is beside it.

scripts/check_views.tcl, run by hand on slice-15's three views against its final netlist and extraction (``make views-check`` needs the top's hand-off), gives ``VIEWS FAIL rtu_slice`` at each corner with 284 faults among 1,880 port paths.
Every setup, hold and served output figure agrees to 0.00 ps (1,596 a corner); the faults are all on the side that each view does not serve, up to 26.7 ps at SS (qw_credit, early side), 21.7 ps at TT and 17.1 ps at FF (qw_credit, late side), as with the views of slice-13.
