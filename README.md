# Rufiji-RTU

Rufiji-RTU is the triangle batcher and intersection array of a mobile GPU's ray-tracing unit.
It takes leaf records for eight ray lanes from the traversal unit, spreads their triangles over eight identical slices that run a pipelined FP32 watertight ray-triangle test, and merges the results into the closest hit of each lane.
The top level `rufiji_rtu` holds the packer, the scatter-back allocator, the closest-hit registers, completion and the register port, and eight instances of the hardened slice `rtu_slice`, each with three 256x128 SRAMs.
It is implemented in ASAP7 at 850 MHz with OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/top13_grt.png" width="480" alt="globally routed top level of run top-13: the L-shaped die with eight slices, the 60 um spine and the notch"> <img src="runs/slice8_final.png" width="150" alt="final slice of run slice-8: three SRAMs at the north edge, flip-flops over the filled rows">

The pictures are the top level of run top-13 after global routing and the final slice of run slice-8, drawn by scripts/layout_boxes.tcl and scripts/layout_picture.py from their databases (slices and SRAMs grey, the L1 and texture notch hatched, flip-flops orange, other cells blue, the slice's filler cells included). The top's logic sits at the junction and along the spine west of it, with a cluster of flip-flops lower in the top column.

**The design is not signed off.**
The slice `rtu_slice` at its frozen outline (run slice-8) passed every sign-off check but record, which compares its figures with those recorded for slice-7 at the earlier outline; the run with `--record` that would write the new figures was stopped to leave memory to the top's routing. At the earlier outline, slice-7 gave SIGNOFF PASS.
The top `rufiji_rtu` of run top-13 (frozen outline, detailed route with 0 violations, finished and streamed to GDS without its ECO stage) was run through sign-off without drc, rtl, gatesim, bench, coverage, mutants, faults and record: structure, crossings, equivalence, grid, placement, macros, parasitics, corners, power and LVS pass, which failed on top-12's layout or were not reached there; slack (setup -292 ps at SS, hold -117 ps at FF), electrical (121 slew misses, 21 unbuffered ports) and size stay open (runs/top-13.rst, `signoff/pending`).
Its misses are listed in `signoff/pending`.
RTL freeze is declared at commit 53638f1, with the slice and die outlines in the specification (doc/plan.rst, section RTL freeze); one change after it, the scan gates of the slice chains, is listed there with its reason.

## Targets and measured results

Figures marked sign-off come from `signoff run`, the others from the flow's own timing at SS with 5% derates.
Timing through the SRAMs rests on their typical-only view with a 10% derate, so those figures are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, slice, modes func and shift, SS, TT and FF | not negative at 1.176 ns | +74.8 ps (sign-off; every check but record passed) | slice-8 | 454cda1 |
| Hold, slice | not negative | +4.3 ps at FF (sign-off) | slice-8 | 454cda1 |
| Setup at SS, top | not negative at 1.176 ns | -292.0 ps, mode func, crossbar data to a closest-hit clock gate's enable, 164 endpoints (sign-off on the routed layout, no ECO; top-12: -132.9 ps) | top-13 | e4cc33f |
| Hold, top | not negative | -41.4 ps SS, -88.9 ps TT, -117.3 ps FF, both modes, worst on a packer data path; 723 of 26,389 endpoints at FF (sign-off, no ECO; top-12: -143.6 ps and 4,951 endpoints, on scan links) | top-13 | e4cc33f |
| Sustained throughput | at least 660 tests per 1,000 cycles | 666.4 (workload), 666.7 (batch16 at BATCH_MAX 16) | top bench | 5242252 |
| Result latency without contention | at most 6 cycles | 6 cycles | tests/latency | 53638f1 |
| Slice start interval at FMA_UNITS 1, 2, 3 | 24, 12, 8 cycles | 24, 12, 8 | tests/rate | 5242252 |
| Slice utilization at RTL freeze | 53% | 53.0% placed (scripts/check_floorplan.tcl), 57.2% routed (sign-off), frozen outline 112.644 x 163.620 um | slice-8 | 454cda1 |
| Plain channels between slices | at most 12 um | 10.04 um (scripts/check_floorplan.tcl, global route) | top-13 | e4cc33f |
| SLVT share | at most 25% of cells | slice 5.2%, top 4.1% (3,002 of 73,539 standard cells at global route, scripts/check_vt.tcl) | slice-3, top-13 | e4cc33f |
| Static IR drop, slice | 1% (3% in all with the top) | 0.32% (sign-off) | slice-8 | 454cda1 |
| Static IR drop, top | 2% (3% with the slice, scripts/check_ir_sum.py) | VDD 1.34%, VSS 1.31% (sign-off, bumps as sources, PASS); with the slice's 0.32% the sum stays under 3% (scripts/check_ir_sum.py not run); top-12: VSS 3.67% | top-13 | e4cc33f |
| Slice port budgets against flat timing | one set for all eight slices | runs/budget-top12: smallest setup margin +0.146 ns (u_slice7 qw_credit) apart from one misread pin, hold margin -0.110 ns (u_slice5 res_data) | top-12 at global route | 74330d2 |
| Slice clock pins against the top registers | within 5% of the period (58.8 ps) | SS: slices -33.2 to -5.5 ps, FF: -2.8 to +16.6 ps, PASS at both (scripts/check_clock_pins.tcl, placement parasitics; top-12: -89 to -56 ps at SS, FAIL) | top-13 clock tree | e4cc33f |
| Cells per slice | about 27,000 (estimate) | 35,979 at synthesis | slice-7 | 1e30f9e |
| Cells at the top | about 18,000 (estimate) | 60,517 at synthesis (54,677 without buffers and ties on top-12's netlist, sign-off size FAIL against 54,000); 73,539 standard cells at global route with 3,504 hold cells | top-13 | e4cc33f |
| Scan | full scan, 36 chains | 4 chains per slice, chains 32 to 35 at the top; shift simulation passes | tests/scan | 95debae |

FMA_UNITS is 2.

Known weaknesses, besides the open items of `signoff/pending`:
the top's ECO stage (`make top-eco`) has run only up to its incremental route, on top-12's database, and top-13 was finished without it, so `make signoff` has not yet run through on this flow;
top-13's stages ran one by one outside `make`, placement to detailed routing against slice views written before the slice's ECO (runs/top-13.rst);
the slice's ECO router stopped at its iteration limit with 113 markers, which the sign-off's routing check and the DRC deck (41 of 204 windows) did not confirm;
the top registers spread by 117 ps at SS on their own tree, from the gated branches;
the top's result-path RTL and its synthesized netlist differ in the sign-off's rtl check on some u_completion and u_packer registers, not yet explained;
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
