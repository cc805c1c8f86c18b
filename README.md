# Rufiji-RTU

Rufiji-RTU is the triangle batcher and intersection array of a mobile GPU's ray-tracing unit.
It takes leaf records for eight ray lanes from the traversal unit, spreads their triangles over eight identical slices that run a pipelined FP32 watertight ray-triangle test, and merges the results into the closest hit of each lane.
The top level `rufiji_rtu` holds the packer, the scatter-back allocator, the closest-hit registers, completion and the register port, and eight instances of the hardened slice `rtu_slice`, each with three 256x128 SRAMs.
It is implemented in ASAP7 at 850 MHz with OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/top13_final.png" width="480" alt="final top level of run top-13 after its ECO: the L-shaped die with eight slices, the 60 um spine and the notch"> <img src="runs/slice10_final.png" width="150" alt="final slice of run slice-10: three SRAMs at the north edge, flip-flops over the filled rows">

The pictures are the final top level of run top-13 after its ECO stage and the final slice of run slice-10, drawn by scripts/layout_boxes.tcl and scripts/layout_picture.py from their databases (slices and SRAMs grey, the L1 and texture notch hatched, flip-flops orange, other cells blue, the slice's filler cells included). The top's logic sits at the junction and along the spine west of it, with a cluster of flip-flops lower in the top column.

**The design is not signed off.**
The slice `rtu_slice` at its frozen outline with the rebudgeted port set (run slice-10, built through `make`) gives SIGNOFF PASS.
The top `rufiji_rtu` of run top-13 (frozen outline, detailed route with 0 violations, the scripted ECO stage of 7a52103 on the routed database, GDS) was run through every check of the sign-off, in modes func and shift at SS, TT and FF (in four runs, its figures recorded in runs/signoff.csv): 23 checks pass, among them equiv, rtl, structure, gatesim, crossings, clocks, faults, record, placement, routing, grid, IR, LVS, power, levels, bench, coverage and mutants; slack (setup -147.9 ps at SS, hold -34.9 ps at FF), electrical (105 slew misses) and size stay open, and drc fails on two width rules in the power grid's via stacks, which the flow's grid now avoids (runs/top-13.rst).
Its misses are listed in `signoff/pending`, with the project's own checks of the targets that the command does not measure.
Run top-14 (runs/top-14.rst) rebuilt the top with the capped grid and a placement estimate calibrated on top-13's extraction: it reached its ECO at -108.0 ps setup and -36.1 ps hold extracted (top-13: -292.0 and -117.3 ps), but its ECO's detailed route stopped on an inaccessible pin and was stopped, so its figures are not yet signed off.
Run top-15 (runs/top-15.rst) is the first top built through `make`, from an empty work folder against the views of slice-10: it reaches its ECO at -106.3 ps setup (TNS -995.0 ps, top-14: -2,944.5 ps) and -54.7 ps hold extracted; its ECO in two rounds (runs/top-15.rst) ended, extracted, at -19.6 ps setup (TNS -20.7 ps) at SS and +0.8 ps hold at FF, with 49 pins over the slew limit; its route took four attempts, three of them stopped on pins without access point. On its finished layout, sign-off's slack check (run alone) reads setup -19.6 ps at SS in mode func on 2 endpoints and hold met everywhere, and electrical 44 slew misses at SS; flat timing with slice-10 reads -5 ps of hold at FF on a slice port path (runs/top-15.rst, runs/budget-top15-slice10.rst). The deck and the other checks have not run on it, so its figures are not yet signed off.
Run slice-9 (runs/slice-9.rst) took the rebudgeted slice port set, and flat timing with it meets every port budget in all eight instances, but its ECO left -10.4 ps of hold at FF at two SRAM address pins; run slice-10 (runs/slice-10.rst) found the cause in the placement estimate of the clock nets that the ECO changes, and repairs in a second ECO round on their extraction.
RTL freeze is declared at commit 53638f1, with the slice and die outlines in the specification (doc/plan.rst, section RTL freeze); one change after it, the scan gates of the slice chains, is listed there with its reason.

## Targets and measured results

Figures marked sign-off come from `signoff run`, the others from the flow's own timing at SS with 5% derates.
Timing through the SRAMs rests on their typical-only view with a 10% derate, so those figures are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, slice, modes func and shift, SS, TT and FF | not negative at 1.176 ns | +54.0 ps at SS, res_ready to res_data_q[80] (sign-off, SIGNOFF PASS, rebudgeted port set) | slice-10 | 472babd |
| Hold, slice | not negative | +3.0 ps at FF, write_pointer[6] to ram[2] addr_in[6] (sign-off; an estimate, since it ends at an SRAM) | slice-10 | 472babd |
| Setup at SS, top | not negative at 1.176 ns | -147.9 ps, mode func, crossbar data to the closest-hit clock gates' enables, 399 endpoints, TNS -8.18 ns; TT +118.6 ps, FF +199.4 ps; mode shift +272.0 ps at SS (sign-off after the ECO stage; before it -292.0 ps) | top-13 with ECO | 7a52103 |
| Hold, top | not negative | +10.1 ps SS, -7.2 ps TT, -34.9 ps FF, both modes, hit_data to dist_data in the output registers; 20 endpoints at FF (sign-off after the ECO stage; before it -117.3 ps and 723) | top-13 with ECO | 7a52103 |
| DRC, top | none | 1,177 M6.W.2 and 689 M7.W.2 markers in the grid's via stacks, on 570 of 2,847 windows (sign-off); other items pass | top-13 with ECO | 7a52103 |
| Sustained throughput | at least 660 tests per 1,000 cycles | 666.4 (workload), 666.7 (batch16 at BATCH_MAX 16) | top bench | 5242252 |
| Result latency without contention | at most 6 cycles | 6 cycles | tests/latency | 53638f1 |
| Slice start interval at FMA_UNITS 1, 2, 3 | 24, 12, 8 cycles | 24, 12, 8 | tests/rate | 5242252 |
| Slice utilization at RTL freeze | 53% | 53.0% placed (scripts/check_floorplan.tcl), 57.2% routed (sign-off), frozen outline 112.644 x 163.620 um | slice-8 | 454cda1 |
| Plain channels between slices | at most 12 um | 10.04 um (scripts/check_floorplan.tcl, global route) | top-13 | e4cc33f |
| SLVT share | at most 25% of cells | slice 5.2%, top 4.1% (3,099 of 75,459 standard cells, final database, scripts/check_vt.tcl) | slice-3, top-13 with ECO | 7a52103 |
| Static IR drop, slice | 1% (3% in all with the top) | VDD 0.37%, VSS 0.34% (sign-off) | slice-10 | 472babd |
| Static IR drop, top | 2% (3% with the slice, scripts/check_ir_sum.py) | VDD 1.53%, VSS 1.61% (sign-off, bumps as sources, PASS); with the slice's 0.32%: 1.85% and 1.93% (scripts/check_ir_sum.py, PASS) | top-13 with ECO | 7a52103 |
| Slice port budgets against flat timing | one set for all eight slices | runs/budget-top13: setup margin -0.160 ns at u_slice7 res_valid and -0.091 ns at u_slice7 qw_data, hold margin -0.006 ns at u_slice4 res_valid (final netlists and extraction); rebudgeted set in doc/plan.rst | top-13 with ECO | 884484c |
| Slice port budgets, rebudgeted set | one set for all eight slices | runs/budget-top13-slice9: every group within budget in every instance, setup margin +0.034 ns at u_slice7 qw_data and res_valid, hold margin +0.015 ns at u_slice4 res_data (flat timing, top-13's final netlists with slice-9's after its second ECO) | top-13 with ECO, slice-9 | 7a3982a |
| Slice clock pins against the top registers | within 5% of the period (58.8 ps) | SS: slices -41.5 to -2.1 ps, FF: -17.4 to +40.2 ps, PASS at both (scripts/check_clock_pins.tcl, final database and extraction) | top-13 with ECO | 884484c |
| Cells per slice | about 27,000 (estimate) | 35,979 at synthesis | slice-7 | 1e30f9e |
| Cells at the top | about 18,000 (estimate) | 60,517 at synthesis (54,677 without buffers and ties on top-12's netlist, sign-off size FAIL against 54,000); 73,539 standard cells at global route with 3,504 hold cells | top-13 | e4cc33f |
| Scan | full scan, 36 chains | 4 chains per slice, chains 32 to 35 at the top; shift simulation through the routed netlists of both levels passes (36 chains of 86 to 3,929 flops, 8,131 shift cycles) | top-13 with ECO | 7a52103 |

FMA_UNITS is 2.

Known weaknesses, besides the open items of `signoff/pending`:
`make signoff` has not yet run through on this flow: slice-10 was built through `make` from an empty work folder and top-15 through `make` to its ECO (the sign-off of slice-10 was started by hand, with --record), but the top's ECO, finish, sign-off, flat timing and target checks have not run in one `make signoff`; run top-14 ran outside `make`, in a work folder of its own, against slice-8's views, and top-13's stages ran one by one outside `make`, placement to detailed routing against slice views written before the slice's ECO, and its final ECO stage ran with the flow of 7a52103 but for the naming of the port buffers' outer nets, which a one-off run applied after it by the rule that the stage now has (runs/top-13.rst);
the grid change against the two DRC rules (flow/rufiji_rtu/pdn.tcl) is built into run top-14, whose ECO did not finish; the layout in this table has the earlier grid;
in top-13 the ECO's repair could not see the wires of the nets it made, so its own view ended 140 ps kinder than the extraction, and its repeaters left 105 slew misses; the ECO stages of both levels now repair on a placement estimate under the extraction; the slice's ECO repairs in a second round, on the extraction of the clock nets that its first round changes (runs/slice-10.rst), and the top's ECO now does the same (a845f1c), which has not yet run;
the ECO's clock moves of the gated branches are chosen from the arrivals before it, once, and the top's gated branches still spread about their registers' mean, since the tree builder hangs the clock gates on delay chains of the slices' tree;
after a pin without access point (DRT-1231) the ECO's router restarted from a half-routed state (slice-8 ended at 113 markers that way, and top-14's ECO began its second pass at 35,154 violations and was stopped); each ECO route now runs in a session of its own from the database written before it (flow/scripts/eco_run.tcl), and in top-15's first ECO round a route after a real stop started again at the level of the first (runs/top-15.rst), though the access step left the flop on its own site; in its second round the router stopped three times, twice an hour into its attempt on pins it had reached until then, so each stop cost the whole route again (4 h 56 min for the stage), and pin_access run alone before the route found an access point on every signal pin, so no check before the route names those pins yet;
five mutants of the top's default draw survive the bench (26 of 30 caught, the bar): the result FIFO's registered ready and second-entry clock gate, the slice output_free and the tester sequencer's slot_free, which no stimulus at the top's ports seems to reach (a result waits at most seven cycles in its FIFO's first entry, and the slice's next one comes 12 cycles later; by reasoning and by probes in every bench run, not proved), and bit 19 of the leaves-completed counter, which needs 524,288 leaves;
duplicates reports the Hilbert-curve code shared by flow/scripts/scan_stitch.tcl and top_scan_stitch.tcl, and the rounding code shared by rtu_fadd and rtu_fma.
One unit per tester comes nearest the cell estimate but cannot reach the throughput target (runs/sizing.rst).

## Tools

The project needs these installed tools:
`signoff` (the sign-off command, version 1.6d; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator 5, Icarus Verilog, KLayout and Python 3.

## Use

| Command | What it does |
|---|---|
| `make check` | the test command: reference-model and project tests, both benches with coverage and mutants, the slice flow through placement, `signoff --early` on both levels, the floorplan, Vt and scan checks |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make slice-route`, `make top-place` and the other stage targets | run one flow stage of one level and the stages before it, each only when its inputs have changed |
| `make signoff` | builds every level to GDS and runs the full sign-off |

CI runs `.ci/run`, which installs what is missing and calls `make check`.

## Layout

| Folder | Content |
|---|---|
| rtl/ | Verilog of both levels, one module per file |
| tb/ | the self-checking testbenches of the top and the slice |
| model/ | the bit-exact reference model and the generator of `tests/cases/` |
| tests/ | project tests: FP units, result latency, slice rate, four-state run, scan shift, simulation models, planted faults |
| constraints/ | SDC of each level in modes func and shift |
| flow/ | ORFS configurations and hooks of both levels and the shared synthesis and scan scripts |
| scripts/ | floorplan, Vt and flat-timing checks and the stage runner |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the run table and records |
