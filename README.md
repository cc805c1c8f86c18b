# Rufiji-RTU

Rufiji-RTU is the triangle batcher and intersection array of a mobile GPU's ray-tracing unit.
It takes leaf records for eight ray lanes from the traversal unit, spreads their triangles over eight identical slices that run a pipelined FP32 watertight ray-triangle test, and merges the results into the closest hit of each lane.
The top level `rufiji_rtu` holds the packer, the scatter-back allocator, the closest-hit registers, completion and the register port, and eight instances of the hardened slice `rtu_slice`, each with three 256x128 SRAMs.
It is implemented in ASAP7 at 850 MHz with OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/top15_final.png" width="480" alt="final top level of run top-15 after its three ECO rounds: the L-shaped die with eight slices, the 60 um spine and the notch"> <img src="runs/slice10_final.png" width="150" alt="final slice of run slice-10: three SRAMs at the north edge, flip-flops over the filled rows">

The pictures are the final top level of run top-15 after its three ECO rounds and the final slice of run slice-10, drawn by scripts/layout_boxes.tcl and scripts/layout_picture.py from their databases (slices and SRAMs grey, the L1 and texture notch hatched, flip-flops orange, other cells blue, filler cells included). The top's logic sits at the junction and along the spine west of it, with a cluster of flip-flops lower in the top column.

**The design is not signed off.**
The slice `rtu_slice` at its frozen outline with the rebudgeted port set (run slice-10, built through `make`) gives SIGNOFF PASS.
The top `rufiji_rtu` of run top-15 (built through `make` from an empty work folder against slice-10's views, detailed route with 0 violations, the ECO stage in three rounds, GDS) was run through every check of the sign-off in one run, in modes func and shift at SS, TT and FF (its figures in runs/signoff.csv): 27 checks pass, among them slack (setup +2.2 ps at SS, hold +0.8 ps at FF), drc (0 violations on 570 of 2,847 windows), equiv, rtl, structure, gatesim, crossings, clocks, placement, routing, grid, IR (1.97%), LVS, power, levels, bench, coverage and mutants; electrical (36 slew misses at SS) and size stay open, and faults cannot judge its clock-pin fault, because the project's clock-pin check fails on the clean layout at FF (slices 5 and 7 at +66.1 and +80.1 ps against 58.8 ps), so the run ends in SIGNOFF FAIL.
The third ECO round was run as a continuation of the stage, on the database of its first two rounds and with the stage's own steps; `make top-eco` now runs all three (runs/top-15.rst).
Its misses are listed in `signoff/pending`, with the project's own checks of the targets that the command does not measure.
Run top-13 (runs/top-13.rst) was the first top through every check, with setup -147.9 ps, hold -34.9 ps, 105 slew misses and two DRC width rules in its grid; run top-14 (runs/top-14.rst) brought the capped grid and the calibrated placement estimate.
Run slice-9 (runs/slice-9.rst) took the rebudgeted slice port set, and flat timing with it meets every port budget in all eight instances, but its ECO left -10.4 ps of hold at FF at two SRAM address pins; run slice-10 (runs/slice-10.rst) found the cause in the placement estimate of the clock nets that the ECO changes, and repairs in a second ECO round on their extraction.
RTL freeze is declared at commit 53638f1, with the slice and die outlines in the specification (doc/plan.rst, section RTL freeze); one change after it, the scan gates of the slice chains, is listed there with its reason.

## Targets and measured results

Figures marked sign-off come from `signoff run`, the others from the flow's own timing at SS with 5% derates.
Timing through the SRAMs rests on their typical-only view with a 10% derate, so those figures are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, slice, modes func and shift, SS, TT and FF | not negative at 1.176 ns | +54.0 ps at SS, res_ready to res_data_q[80] (sign-off, SIGNOFF PASS, rebudgeted port set) | slice-10 | 472babd |
| Hold, slice | not negative | +3.0 ps at FF, write_pointer[6] to ram[2] addr_in[6] (sign-off; an estimate, since it ends at an SRAM) | slice-10 | 472babd |
| Setup at SS, top | not negative at 1.176 ns | +2.2 ps, mode func, crossbar data to a closest-hit clock gate's enable; TT +165.8 ps, FF +239.3 ps; mode shift +327.6 ps at SS (sign-off after the three ECO rounds; before the ECO -106.3 ps extracted, after two rounds -19.6 ps) | top-15 | a1d809b |
| Hold, top | not negative | +8.7 ps SS, +11.0 ps TT, +0.8 ps FF, both modes, the worst a scan link in u_link_in (sign-off after the three ECO rounds; before the ECO -54.7 ps extracted) | top-15 | a1d809b |
| DRC, top | none | 0 violations on 570 of 2,847 windows, all items pass (sign-off; 197,834 markers in the 18 rules that stock blocks break too, not judged) | top-15 | a1d809b |
| Sustained throughput | at least 660 tests per 1,000 cycles | 666.4 (workload), 666.7 (batch16 at BATCH_MAX 16) | top bench | 5242252 |
| Result latency without contention | at most 6 cycles | 6 cycles | tests/latency | 53638f1 |
| Slice start interval at FMA_UNITS 1, 2, 3 | 24, 12, 8 cycles | 24, 12, 8 | tests/rate | 5242252 |
| Slice utilization at RTL freeze | 53% | 53.0% placed (scripts/check_floorplan.tcl), 57.2% routed (sign-off), frozen outline 112.644 x 163.620 um | slice-8 | 454cda1 |
| Plain channels between slices | at most 12 um | 10.04 um (scripts/check_floorplan.tcl, final database) | top-15 | a1d809b |
| SLVT share | at most 25% of cells | slice 5.2%, top 4.0% (3,010 of 75,882 standard cells, final database, scripts/check_vt.tcl) | slice-3, top-15 | a1d809b |
| Static IR drop, slice | 1% (3% in all with the top) | VDD 0.37%, VSS 0.34% (sign-off) | slice-10 | 472babd |
| Static IR drop, top | 2% (3% with the slice, scripts/check_ir_sum.py) | VDD 1.97%, VSS 1.94% (sign-off, bumps as sources, PASS); with the slice's 0.37% and 0.34%: 2.34% and 2.29% (scripts/check_ir_sum.py, PASS) | top-15 | a1d809b |
| Slice port budgets against flat timing | one set for all eight slices | runs/budget-top13: setup margin -0.160 ns at u_slice7 res_valid and -0.091 ns at u_slice7 qw_data, hold margin -0.006 ns at u_slice4 res_valid (final netlists and extraction); rebudgeted set in doc/plan.rst | top-13 with ECO | 884484c |
| Slice port budgets, rebudgeted set | one set for all eight slices | runs/budget-top13-slice9: every group within budget in every instance, setup margin +0.034 ns at u_slice7 qw_data and res_valid, hold margin +0.015 ns at u_slice4 res_data (flat timing, top-13's final netlists with slice-9's after its second ECO) | top-13 with ECO, slice-9 | 7a3982a |
| Slice port budgets, rebudgeted set, with slice-10 | one set for all eight slices | runs/budget-top15r3-slice10: setup margin -0.018 ns at u_slice7 qw_credit (the only group under budget), hold margin +0.015 ns at u_slice1 qw_credit; flat timing func SS setup +0.002 ns, func FF hold -0.008 ns at a result FIFO register fed by u_slice1 res_data, shift SS hold -0.001 ns at a scan input (final netlists and extraction) | top-15, slice-10 | a1d809b |
| Slice clock pins against the top registers | within 5% of the period (58.8 ps) | SS: slices -34.3 to +35.0 ps, PASS; FF: u_slice5 +66.1 ps and u_slice7 +80.1 ps, FAIL, the others -5.4 to +45.7 ps (scripts/check_clock_pins.tcl, final database and extraction) | top-15 | a1d809b |
| Cells per slice | about 27,000 (estimate) | 35,979 at synthesis | slice-7 | 1e30f9e |
| Cells at the top | about 18,000 (estimate) | 60,509 at synthesis (54,876 without buffers and ties, sign-off size FAIL against 54,000); 75,882 standard cells placed in the final database | top-15 | a1d809b |
| Scan | full scan, 36 chains | 4 chains per slice, chains 32 to 35 at the top; shift simulation through the routed netlists of both levels passes (36 chains of 86 to 3,929 flops, 8,131 shift cycles) | top-15 | a1d809b |

FMA_UNITS is 2.

Known weaknesses, besides the open items of `signoff/pending`:
`make signoff` has not yet run through on this flow in one call: slice-10 was built through `make` from an empty work folder, and top-15 through `make` to its ECO's second round; its third round ran as a continuation of that stage with the stage's own steps, its stamp was then written for the three rounds of a1d809b (as were the top's earlier stamps after a `make flat` without TOP_CORES=12 had started the top again), and the finish, sign-off, flat timing and target checks ran one by one; a build from a clean checkout would run the three rounds in one stage, which has not been seen;
the thread counts are pinned in the Makefile (8 for the slice, 12 for the top, 14 for the top's detailed routing and ECO), so `make flat`, `make targets` and `make signoff` rebuild nothing that a stage target built;
the top's third ECO round reads the nets ahead of the trimmed slice clock chains on the placement estimate, which was 35 ps early at FF for slice 7, and its electrical repair leaves nets whose loads sit in one cluster far from a large driver (runs/top-15.rst);
the ECO's clock moves of the gated branches are chosen from the arrivals before it, once, and the top's gated branches still spread about their registers' mean, since the tree builder hangs the clock gates on delay chains of the slices' tree;
after a pin without access point (DRT-1231) the ECO's router restarted from a half-routed state (slice-8 ended at 113 markers that way, and top-14's ECO began its second pass at 35,154 violations and was stopped); each ECO route now runs in a session of its own from the database written before it (flow/scripts/eco_run.tcl), and in top-15's first ECO round a route after a real stop started again at the level of the first (runs/top-15.rst), though the access step left the flop on its own site; in its second round the router stopped three times, twice an hour into its attempt on pins it had reached until then, so each stop cost the whole route again (4 h 56 min for the stage), and pin_access run alone before the route found an access point on every signal pin, so no check before the route names those pins yet; its third round stopped once more on the flop that stopped the first round, 7 minutes in;
five mutants of the top's default draw survive the bench (26 of 30 caught, the bar): the result FIFO's registered ready and second-entry clock gate, the slice output_free and the tester sequencer's slot_free, which no stimulus at the top's ports seems to reach (a result waits at most seven cycles in its FIFO's first entry, and the slice's next one comes 12 cycles later; by reasoning and by probes in every bench run, not proved), and bit 19 of the leaves-completed counter, which needs 524,288 leaves;
duplicates reports the Hilbert-curve code shared by flow/scripts/scan_stitch.tcl and top_scan_stitch.tcl, the rounding code shared by rtu_fadd and rtu_fma, and the slice clock offset procedures that flow/rufiji_rtu/slice_clock_trim.tcl repeats from slice_clock_balance.tcl, which is an input of the clock tree stage.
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
