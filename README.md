# Rufiji-RTU

Rufiji-RTU is the triangle batcher and intersection array of a mobile GPU's ray-tracing unit.
It takes leaf records for eight ray lanes from the traversal unit, spreads their triangles over eight identical slices that run a pipelined FP32 watertight ray-triangle test, and merges the results into the closest hit of each lane.
The top level `rufiji_rtu` holds the packer, the scatter-back allocator, the closest-hit registers, completion and the register port, and eight instances of the hardened slice `rtu_slice`, each with three 256x128 SRAMs.
It is implemented in ASAP7 at 850 MHz with OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/top13_final.png" width="480" alt="final top level of run top-13 after its ECO: the L-shaped die with eight slices, the 60 um spine and the notch"> <img src="runs/slice8_final.png" width="150" alt="final slice of run slice-8: three SRAMs at the north edge, flip-flops over the filled rows">

The pictures are the final top level of run top-13 after its ECO and the final slice of run slice-8, drawn by scripts/layout_boxes.tcl and scripts/layout_picture.py from their databases (slices and SRAMs grey, the L1 and texture notch hatched, flip-flops orange, other cells blue, the slice's filler cells included). The top's logic sits at the junction and along the spine west of it, with a cluster of flip-flops lower in the top column.

**The design is not signed off.**
The slice `rtu_slice` at its frozen outline (run slice-8) gives SIGNOFF PASS.
The top `rufiji_rtu` of run top-13 (frozen outline, detailed route with 0 violations, one round of the scripted ECO stage on the routed database, GDS) was run through sign-off without drc and faults: 19 checks pass, among them placement, routing, crossings, grid, IR, LVS, power, levels, bench, coverage and mutants; slack (setup -246.5 ps at SS, hold -32.1 ps at FF), clocks (one port-skew item at FF), electrical and size stay open, and equiv, rtl and structure fail on loops that the ECO's port buffers made through a net name, mended on the database after that run (runs/top-13.rst).
Its misses are listed in `signoff/pending`, with the project's own checks of the targets that the command does not measure.
RTL freeze is declared at commit 53638f1, with the slice and die outlines in the specification (doc/plan.rst, section RTL freeze); one change after it, the scan gates of the slice chains, is listed there with its reason.

## Targets and measured results

Figures marked sign-off come from `signoff run`, the others from the flow's own timing at SS with 5% derates.
Timing through the SRAMs rests on their typical-only view with a 10% derate, so those figures are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, slice, modes func and shift, SS, TT and FF | not negative at 1.176 ns | +74.8 ps (sign-off, SIGNOFF PASS with the sign-off configuration of ff850cd) | slice-8 | 454cda1 |
| Hold, slice | not negative | +4.3 ps at FF (sign-off) | slice-8 | 454cda1 |
| Setup at SS, top | not negative at 1.176 ns | -246.5 ps, mode func, crossbar data to a closest-hit clock gate's enable, 52 endpoints, TNS -2.31 ns (sign-off after one ECO round; before it -292.0 ps) | top-13 with ECO | b26b03e |
| Hold, top | not negative | +8.0 ps SS, -18.7 ps TT, -32.1 ps FF, both modes, scan links of one closest-hit register behind a new clock buffer; 20 endpoints at FF (sign-off after the ECO; before it -117.3 ps and 723) | top-13 with ECO | b26b03e |
| Sustained throughput | at least 660 tests per 1,000 cycles | 666.4 (workload), 666.7 (batch16 at BATCH_MAX 16) | top bench | 5242252 |
| Result latency without contention | at most 6 cycles | 6 cycles | tests/latency | 53638f1 |
| Slice start interval at FMA_UNITS 1, 2, 3 | 24, 12, 8 cycles | 24, 12, 8 | tests/rate | 5242252 |
| Slice utilization at RTL freeze | 53% | 53.0% placed (scripts/check_floorplan.tcl), 57.2% routed (sign-off), frozen outline 112.644 x 163.620 um | slice-8 | 454cda1 |
| Plain channels between slices | at most 12 um | 10.04 um (scripts/check_floorplan.tcl, global route) | top-13 | e4cc33f |
| SLVT share | at most 25% of cells | slice 5.2%, top 4.1% (3,095 of 75,566 standard cells, final database, scripts/check_vt.tcl) | slice-3, top-13 with ECO | b26b03e |
| Static IR drop, slice | 1% (3% in all with the top) | 0.32% (sign-off) | slice-8 | 454cda1 |
| Static IR drop, top | 2% (3% with the slice, scripts/check_ir_sum.py) | VDD 1.53%, VSS 1.61% (sign-off, bumps as sources, PASS); with the slice's 0.32%: 1.85% and 1.93% (scripts/check_ir_sum.py, PASS) | top-13 with ECO | b26b03e |
| Slice port budgets against flat timing | one set for all eight slices | runs/budget-top13: setup margin -1.191 ns at u_slice7 qw_credit, hold margin -0.004 ns at u_slice4 res_valid (final netlists and extraction; not rebudgeted) | top-13 with ECO | b26b03e |
| Slice clock pins against the top registers | within 5% of the period (58.8 ps) | SS: slices -33.2 to -5.5 ps, FF: -2.8 to +16.6 ps, PASS at both (scripts/check_clock_pins.tcl, placement parasitics); on the final database the script stops on 811 unannotated clock drivers | top-13 clock tree | e4cc33f |
| Cells per slice | about 27,000 (estimate) | 35,979 at synthesis | slice-7 | 1e30f9e |
| Cells at the top | about 18,000 (estimate) | 60,517 at synthesis (54,677 without buffers and ties on top-12's netlist, sign-off size FAIL against 54,000); 73,539 standard cells at global route with 3,504 hold cells | top-13 | e4cc33f |
| Scan | full scan, 36 chains | 4 chains per slice, chains 32 to 35 at the top; shift simulation passes | tests/scan | 95debae |

FMA_UNITS is 2.

Known weaknesses, besides the open items of `signoff/pending`:
`make signoff` has not yet run through on this flow: top-13's stages ran one by one outside `make`, placement to detailed routing against slice views written before the slice's ECO, and its ECO ran in two sessions, the first with the flow of b26b03e (whose electrical repair could take hold delay cells as repeaters) and the second by itself on the first's result, where the committed stage runs both rounds in one session (runs/top-13.rst);
the ECO's clock moves of the gated branches are chosen from the arrivals before it, once, and the top's gated branches still spread about their registers' mean, since the tree builder hangs the clock gates on delay chains of the slices' tree;
the slice's ECO router stopped at its iteration limit with 113 markers, which the sign-off's routing check and the DRC deck (41 of 204 windows) did not confirm;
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
