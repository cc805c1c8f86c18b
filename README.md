# Rufiji-RTU

Rufiji-RTU is the triangle batcher and intersection array of a mobile GPU's ray-tracing unit.
It takes leaf records for eight ray lanes from the traversal unit, spreads their triangles over eight identical slices that run a pipelined FP32 watertight ray-triangle test, and merges the results into the closest hit of each lane.
The top level `rufiji_rtu` holds the packer, the scatter-back allocator, the closest-hit registers, completion and the register port, and eight instances of the hardened slice `rtu_slice`, each with three 256x128 SRAMs.
It is implemented in ASAP7 at 850 MHz with OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/top_place.png" width="480" alt="placed top level: the L-shaped die with eight slices, the spine and the notch">

The picture is the placed top level of run top-2 (slices grey, the L1 and texture notch hatched, flip-flops orange, other cells blue).

**The design is not signed off.**
No `signoff run` of either level has given SIGNOFF PASS, and RTL freeze is not declared.
The open items are listed in `signoff/pending` and below.

## Targets and measured results

Figures from the flow are the flow's own timing (not the sign-off command's), at SS with 5% derates.
Figures that rest on the SRAM's typical-only timing view are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, slice | 1.176 ns, setup slack not negative | +174.7 ps after detailed route | slice-3 | 2bb07cd |
| Hold at SS and FF, slice | not negative | -14.6 ps at FF (SRAM write data), -2.2 ps at SS, before the hold ECO | slice-3 | 2bb07cd |
| Core clock at SS, top | 1.176 ns | -17.2 ps at placement, ideal clock, placeholder slice view | top-4 | 977e407 |
| Sustained throughput | at least 660 tests per 1,000 cycles | 666.4 (workload), 666.7 (batch16 at BATCH_MAX 16) | top bench | 977e407 |
| Result latency without contention | at most 6 cycles | 5 cycles | tests/latency | 977e407 |
| Slice start interval at FMA_UNITS 1, 2, 3 | 24, 12, 8 cycles | 24, 12, 8 | tests/rate | d0be611 |
| Slice utilization at RTL freeze | 53% | 53% at synthesis, 56% placed, 60% after hold repair | slice-1, slice-3 | 2bb07cd |
| Plain channels between slices | at most 12 um | 10.314 um | top-2 | 95debae |
| SLVT share | at most 25% of cells | slice 5.0%, top 4.8% | slice-1, top-4 | 977e407 |
| Static IR drop | 3% per rail (1% slice, 2% top) | not run | | |
| Cells per slice | about 27,000 (estimate) | 35,982 at synthesis | sizing | d0be611 |
| Cells at the top | about 18,000 (estimate) | 60,532 at synthesis | top-4 | 977e407 |
| Scan | full scan, 36 chains | 4 chains per slice, chains 32 to 35 at the top, shift simulation passes | tests/scan | 95debae |

FMA_UNITS is 2.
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
