Views check on slice-10 and top-15
==================================

The hand-off views of run slice-10 (the slice, SIGNOFF PASS) and run top-15 (the top after its three ECO rounds) were collected by ``make handoff`` and timed against their own netlists by ``make views-check``, both with ``HANDOFF_BUILD`` set to a folder that links to the final results of those runs.
The slice views are those of slice-10's own ``make slice-views``, and the top views were written by ``make top-views`` (flow/rufiji_rtu/views.tcl) from top-15's 6_final.odb and 6_final.spef against them.
The manifest names the commit of the checkout that collected the files (2d739e8, with changes in the work tree), not the commits that built the two runs.

scripts/check_views.tcl reads the level's netlist with the corner's Liberty and the level's SPEF, and, in a session of its own, a wrapper with one instance of the view.
Both sides get the level's functional SDC without set_driving_cell, ``scan_en`` free, no clock source latency and no clock uncertainty, the same derates and the same port loads.
For every port and edge of the data it takes the latest and the earliest clock-to-output arrival, and the setup and hold figure at each input against the clock pin.
A difference above 5 ps fails, and the sign is read as the level above reads it (a late arc on the early side, an early arc on the late side, or a small constraint is optimistic).
No compared path passes through an SRAM, so none of these figures rests on the SRAM's typical-only model.
A slice corner took about 3 minutes in sta and a top corner 11 minutes (1.3 GB), so ``make views-check`` ran 38 minutes; ``make top-views`` wrote both top views in 3 minutes (1.9 GB).

Figures with the views as written
---------------------------------

Every run fails, and nearly every difference is optimistic.
The slice at FF, as printed::

   rtu_slice at fast, view rtu_slice_fast: rtu_slice_fast.lib against rtu_slice.v and rtu_slice.spef
   group        check       paths  worst port       edge      view   netlist difference
   qw_credit    output max      2  qw_credit        fall    313.92    322.01    -8.09  optimistic
   qw_credit    output min      2  qw_credit        fall    284.03    274.46     9.56  optimistic
   qw_data      setup         642  qw_data[207]     fall    -42.43    -30.42   -12.01  optimistic
   qw_data      hold          642  qw_data[207]     fall     68.39     80.69   -12.29  optimistic
   qw_valid     setup           2  qw_valid         fall    101.30    120.46   -19.16  optimistic
   qw_valid     hold            2  qw_valid         fall     66.54     79.76   -13.22  optimistic
   res_data     output max    272  res_data[114]    rise    224.07    225.27    -1.20
   res_data     output min    272  res_data[13]     rise    215.13    203.09    12.05  optimistic
   res_ready    setup           2  res_ready        rise    112.81    131.07   -18.26  optimistic
   res_ready    hold            2  res_ready        rise     87.69     99.44   -11.75  optimistic
   res_valid    output max      2  res_valid        rise    245.86    246.22    -0.37
   res_valid    output min      2  res_valid        rise    222.44    209.69    12.76  optimistic
   rst_n        setup           2  rst_n            fall    -66.45    -55.56   -10.89  optimistic
   rst_n        hold            2  rst_n            fall     91.92    103.18   -11.26  optimistic
   scan_en      setup           2  scan_en          fall    158.90    178.03   -19.13  optimistic
   scan_en      hold            2  scan_en          fall     98.20    108.50   -10.30  optimistic
   scan_in      setup           8  scan_in[0]       fall    -74.46    -63.84   -10.61  optimistic
   scan_in      hold            8  scan_in[0]       fall    101.47    112.48   -11.01  optimistic
   scan_out     output max      8  scan_out[0]      rise    256.79    257.06    -0.27
   scan_out     output min      8  scan_out[0]      fall    233.29    223.65     9.63  optimistic
   VIEWS FAIL rtu_slice fast: 1602 faults among 1884 port paths (a difference over 5.0 ps, a path on one side only or the view's corner)

The largest optimistic difference of each kind, in ps, with its port (build/handoff/check/\*/ports.tsv):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Output, late
     - Output, early
   * - slice SS
     - 26.6 res_ready
     - 20.2 qw_data[207]
     - 6.1 qw_credit
     - 22.2 qw_credit
   * - slice TT
     - 21.4 qw_valid
     - 15.2 qw_data[207]
     - 7.3 qw_credit
     - 16.3 res_valid
   * - slice FF
     - 19.2 qw_valid
     - 13.2 qw_valid
     - 8.1 qw_credit
     - 12.8 res_valid
   * - top SS
     - 54.0 trv_valid, 190.0 scan_en
     - 53.5 dist_ready, 66.4 scan_in[28]
     - 36.1 scan_out[28], 16.7 hit_data[113]
     - 30.8 hit_valid
   * - top FF
     - 34.0 trv_valid, 134.6 scan_en
     - 33.0 dist_ready, 46.2 scan_in[28]
     - 36.2 scan_out[28], 20.5 hit_data[113]
     - 18.8 hit_valid

The top's view also carries a combinational arc from ``scan_en`` to each slice chain's ``scan_out``, whose early side is 199 ps (FF) and 290 ps (SS) late against the netlist.
It is not used in operation, since ``scan_en`` is held by case analysis in both modes.

The 11 ps at res_data[64]
-------------------------

Flat timing of top-15 with slice-10 at FF in mode func (build/flat/func-fast) reads hold -7.67 ps at g_slice[1].u_result_fifo.g_entry[0].data_q[64] from u_slice1 res_data[64].
The top's own timing in sta, with slice-10's FF view and the top's SDC, reads +3.62 ps on the same path, and +0.80 ps as its worst hold, which is the sign-off's figure.
In it the view's arc gives 213.85 ps at the top's 18.07 fF, which is 0.95 times the table.

The view was written from the same 6_final.odb and 6_final.spef as flat timing uses: views.tcl's steps, repeated in a session of their own, wrote a file equal to slice-10's rtu_slice_fast.lib value for value.
The same steps with the derates removed, and with a late derate of 0.90, wrote that file again, so write_timing_model reads no derate.
It also writes one ``rising_edge`` arc for each output, from the latest path, and the level above applies that arc both late and early.
On the slice alone at FF, without derates and at the SDC's 4 fF, the two paths to res_data[64] are:

.. list-table::
   :header-rows: 1

   * - Point (ps)
     - Latest
     - Earliest
   * - res_data_q[64] clock pin
     - 157.21
     - 147.93
   * - res_data[64], rise
     - 217.56
     - 205.54
   * - res_data[64], fall
     - 218.21
     - 206.47

The view's arc at that load is 217.3 ps (rise), the latest path.
Both paths run through the same cells and the same extracted wires.
The early side is faster because the ASAP7 Liberty gives every input pin a capacitance range, and the timer takes its low end for early paths: BUFx24 A 2.159 to 2.720 fF and SDFHx1 CLK 0.437 to 0.538 fF.
The leaf clock net of that register is loaded with 11.34 fF early and 13.47 fF late, and the slice's clock tree alone is 9.3 ps earlier.
The early derate of the level above takes 5% off the latest path, but not those 12 ps, so the view is 0.95 x 12.0 = 11.4 ps late on the early side, which is the gap between -7.67 and +3.62.
Neither the extraction, nor the output pin's load, nor the clock slew at the slice pin accounts for it: with the same files, load and slew, the proposed view below brings the top's reading to within 0.4 ps of flat timing.

The setup and hold figures of the inputs are optimistic for the first reason alone: write_timing_model leaves out the 5% derates of the clock and data paths inside the level, and the level above applies no derate to a constraint.
The slice's qw_valid hold at FF is 68.86 ps in the view, and 81.96 ps with the derates.

A third, smaller fault is the output wire: write_timing_model counts the wire from an output buffer to its pin only as the pin's capacitance.
The slice's qw_credit buffer (output397) drives 22.97 fF with 45.6 ps of wire delay to the pin at FF, which the view holds as 18.97 fF of pin capacitance and no delay, 8.1 ps early at FF.
The top's hit_data outputs may be the same case, which was not examined; the proposed views below, corrected at the SDC load, bring their late side at SS to 0.00 ps.

Proposed change to the views
----------------------------

flow/rtu_slice/views.tcl and flow/rufiji_rtu/views.tcl should call, in place of write_timing_model, a common procedure (flow/scripts/view_timing.tcl) that does the following in the same session, ahead of write_timing_model:

* takes the setup and hold figure of every input and data edge from the derated netlist, with no clock uncertainty and the paths from inputs to outputs set false;
* takes each output's arrival per edge without derates at the SDC's load, the latest in the slow view and the earliest in the typical and fast views, for the clock-to-output and the combinational arcs;
* writes the model, then replaces each constraint with its figure and moves each output table by the difference between its figure and the table's value at the SDC load and the pin's capacitance.

The figures must be taken before write_timing_model, because the session's port loads are changed after it: measured after it, the slow slice's res_data[25] read 11.4 ps early.
One Liberty view for each corner holds one arc for each output, so each view can be right on one side only.
The slow view keeps the late side for setup, and the typical and fast views take the early side for hold, where the top's margins at FF and TT are smallest.
The change was not applied; it was run on the development data in a folder of its own, with views.tcl unchanged apart from that call.

The checks with the proposed views, largest optimistic difference in ps:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Output, late
     - Output, early
   * - slice SS
     - 0.00
     - 0.00
     - 0.00
     - 27.7 qw_credit, 22.1 res_valid
   * - slice TT
     - 0.00
     - 0.00
     - 23.6 qw_credit, 18.4 res_valid
     - 0.00
   * - slice FF
     - 0.00
     - 0.00
     - 18.7 qw_credit, 14.5 res_valid
     - 0.00
   * - top SS
     - 0.00
     - 0.00
     - 0.00
     - 34.8 scan_out[34], 33.0 hit_data[103]
   * - top FF
     - 0.00
     - 0.00
     - 23.8 scan_out[33], 22.0 hit_valid
     - 0.00

The top's rows are its proposed views against its netlist with the proposed slice views.
The ``scan_en`` arcs to ``scan_out`` are off by 309 ps (SS, early) and 241 ps (FF, late) on the side that each view does not serve.

The figures left are the sides that each view does not serve, so ``make views-check`` still fails with the change, and those sides are judged by flat timing.
With the proposed slice FF view the top's own timing reads -7.30 ps at g_slice[1].u_result_fifo.g_entry[0].data_q[64], against -7.67 ps flat, and its worst hold at FF in mode func falls from +0.80 ps to -7.30 ps (TNS -9.09 ps on three endpoints, flat -8 ps and -10 ps).
The top's sign-off at FF would then miss hold where flat timing already does.

The correction in the flow
--------------------------

The proposed writer is now flow/scripts/view_timing.tcl, called by flow/rtu_slice/views.tcl and flow/rufiji_rtu/views.tcl (commit 4945870).
On the slice views of the release build (slice-11's layout), scripts/check_views.tcl gives 0.00 ps on every setup and hold figure and on the served side of every output at SS, TT and FF, and 284 faults at each corner, all on the side that the view does not serve (runs/top-16.rst, section Views of the slice).
``make views-check`` therefore still fails; its release-build run waits for the top's final database.

Failing run on a view of the wrong corner
-----------------------------------------

The slice's SS view was given to the check as its FF view (CORNER=fast, VIEW=rtu_slice_slow.lib)::

   rtu_slice at fast, view rtu_slice_slow: rtu_slice_slow.lib against rtu_slice.v and rtu_slice.spef
   group        check       paths  worst port       edge      view   netlist difference
   qw_credit    output max      2  qw_credit        rise    495.02    324.26   170.76  pessimistic
   qw_credit    output min      2  qw_credit        rise    447.87    276.87   171.01  optimistic
   ...
   res_data     output max    272  res_data[32]     fall    416.22    252.46   163.76  pessimistic
   res_data     output min    272  res_data[32]     fall    376.58    217.56   159.02  optimistic
   ...
     the view's library is rtu_slice_slow, not rtu_slice_fast
     qw_credit output max fall differs by 159.84 ps
   ...
   VIEWS FAIL rtu_slice fast: 1337 faults among 1884 port paths (a difference over 5.0 ps, a path on one side only or the view's corner)

It exits with status 1.
The setup and hold figures of the SS view differ from the FF netlist by 6 to 68 ps only, since each is a difference of a clock and a data path that both slow down, so the arcs and the library's name are what give the wrong corner away.
A view cut off at 200,000 bytes fails in the view's session, before any figure::

   VIEWS FAIL view session: Error: 164 .../truncated_fast.lib line 8368, syntax error

Not checked
-----------

The check times the functional SDC with ``scan_en`` free, as the views are written, and not the shift SDC.
Input and clock slews are those of an SDC without driving cells, so the views' single figures for setup, hold and clock insertion are not checked against the slews at the level above.
Output tables are compared at the SDC's loads only (4 fF, and 8 fF on hit_valid and hit_data), not at the loads that the top presents.
The top's netlist is timed with the slice's views, so the top's check covers the top's own logic and not the slice inside it.
