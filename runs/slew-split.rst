Slew: repeaters on long nets in the top's ECO
==============================================

This record covers class 2 of the closure: pins over the slew limit that no repair of the flow
clears. It gives the cause as read on run top-15's final extraction and the fix in the ECO
stage's later rounds (flow/rufiji_rtu/eco_slew_split.tcl). The fix has not yet run on a routed
top: the figures after it come from the release build's ECO (runs/top-16.rst).

The misses
----------

Run top-15's sign-off at SS had 36 pins over the 320 ps limit. ``report_check_types -max_slew
-violators`` in OpenSTA on its final netlist and extraction (6_final.v and 6_final.spef of
top-15, the slice's slow view, constraints/rufiji_rtu_func.sdc) lists them again, the first
lines::

    Pin                                   Limit   Slew  Slack
    ---------------------------------------------------------
    _076262_/A2                           320.0  416.9  -96.9 (VIOLATED)
    _081371_/B1                           320.0  416.4  -96.4 (VIOLATED)
    _082152_/B1                           320.0  415.8  -95.8 (VIOLATED)
    _077474_/A2                           320.0  414.9  -94.9 (VIOLATED)
    ...
    place21111/Y                          320.0  326.3   -6.3 (VIOLATED)

32 of the 36 pins are inputs of OAI22 cells in the crossbar's lane multiplexers, eight on each of
four nets. One of those nets, from ``report_net`` and ``report_checks -through``::

    Net net33202
     Pin capacitance: 6.34-7.99
     Wire capacitance: 32.91
    Driver pins
     wire33206/Y output (BUFx16f_ASAP7_75t_L)
    ...
         8   40.9   12.7   27.8  536.5 v wire33206/Y (BUFx16f_ASAP7_75t_L)
                   413.7  137.6  674.0 v _076262_/A2 (OAI22x1_ASAP7_75t_L)

The driver stands at x = 402.1 um, and its eight loads stand between x = 316.1 and 329.3 um on one
row band (y = 175.2 to 177.4 um), so the wire runs about 80 um west from a driver that is already
the largest buffer. Its output slew is 12.7 ps; the slew at the loads, 414 ps, and the 137.6 ps
of wire delay come from the wire. The other three nets are the same: 8 loads each, 79.8 to
83.3 um from a BUFx16f. The remaining pins are on nets from the packer to three slice
qw_data inputs 128 to 145 um away (place21111, place20841, place20672), one net with a single
load 195 um away (place21600), and the clock leaf net clknet_5_29_0_clk_regs.

The cause
---------

repair_design plans its buffers from the wire estimate of flow/rufiji_rtu/parasitics.tcl
(32 ohm/um for signal wires), also where the net's own parasitics come from the extraction.
From the extracted delay above, the net's wire has about twice that resistance per micron
(137.6 ps over about 33 fF of wire and 7 fF of pins). The likely cause, read from the results and
not traced in repair_design's code: on the estimate a BUFx16f at the driver's end meets the
limit, so the repair stops there. Three rounds of repair in top-15's ECO left them
as they were. The release build's global route, whose repair runs with a slew margin of 40%
(flow/rufiji_rtu/grt_post.tcl), left 25 pins of the same kind: 24 OAI22 inputs, in three groups of eight
by slew, and one buffer input (runs/top-16.rst).

The fix
-------

The later rounds of the top's ECO (flow/rufiji_rtu/eco_repair.tcl) end with
``slew_split::run``. It reads the slew report of all corners after the round's repairs, and for
each net over the limit whose driver stands more than 30 um from the centre of its loads, it
puts a chain of BUFx6f repeaters on the straight line from the driver to that centre, one for
each 70 um (the span that the first round already uses on the scan gates' port wires). The last
repeater drives every load. A point that falls on a slice moves toward the driver. The new cells
are legalized and routed with the round's other changes, and the next round's extraction, or the
sign-off after the last round, judges them. A port in the report, a clock net, a net with a
port, and a net whose loads stand nearer than 30 um are left as they are and named in the log.
A line of the report that is neither a heading nor a pin, or a pin that the block does not have,
stops the stage.

Since commit 4249612 the repair after the top's global route (flow/rufiji_rtu/grt_post.tcl)
runs the same script too, after repair_design's incremental route, on the global route's
parasitics, in a second incremental route, so that the detailed route carries the repeaters. Run
right after repair_design, inside its incremental route (commit 2352ee4), it read no pin over the
limit, and the 32 pins of top-18 stood over it again once the repair's nets were routed
(runs/top-19.rst).

Checks run
----------

- tests/eco/slew_split.sh (in ``make tests``) runs the script in tclsh against stand-ins for the
  timer and the database, on ten cases in tests/cases/slew_split/: the net33202 geometry, a
  single load 200 um away (two repeaters), a report that names the driver, loads 20 um away, a
  clock net, a port in the report, a halfway point on a slice, a line wholly across a slice, an
  unparsed report line and a pin that the database does not have. Six mutants of the script
  each fail at least one case: unparsed lines skipped (8 of 10 pass), one repeater too many
  (5 of 10), no slice avoidance (7 of 10), a repeater kept on a line across a slice (8 of 10),
  repeaters spaced by the count rather than the count plus one (5 of 10), and ports taken for
  pins (9 of 10).
- On top-15's final database and extraction in openroad (development run, not a flow stage),
  the script split eight nets: the four crossbar nets (one repeater each, at 50% of the way),
  the three packer nets to slice qw_data inputs (one or two repeaters) and the 195 um net (two);
  it left clknet_5_29_0_clk_regs as a clock net. That run did not route or extract the result,
  so it shows where the repeaters go, not the slew they give.
- The database keeps brackets in names escaped (``u_packer.credit_pulse_q\[0\]$_SDFF_PP0_``),
  while the report prints them plain, so the script finds each reported pin through the timer
  (``get_pins``, exactly one pin of that name). In the same development session, a report that
  named ``u_packer.credit_pulse_q[0]$_SDFF_PP0_/D`` and ``u_slice5/qw_data[241]`` was resolved:
  the first net was left (its loads 0.9 um from the driver), the second split.

- In the repair after top-19's global route at 4249612, the script split five nets (four of
  eight OAI22 inputs 118 to 145 um from their drivers, one buffer input 109 um away), and the
  stage's report after the second incremental route lists no pin over the slew limit on the
  global route's parasitics (top-18: 32 pins). A probe on the earlier route's database gave the
  worst pin after the split as _081696_/A2 at 299.0 ps (runs/top-19.rst).

Not yet known
-------------

- The slew at those pins after the repeaters are routed. A repeater halfway cuts each half's
  wire delay to about a quarter of the whole one; whether the lower-layer routes of the new
  halves stay under the limit is measured only on the release build's ECO.
- A clock leaf net over the limit is not split by this script. The release build's tree is built
  differently from top-15's, and its global route showed no clock pin over the limit.
