# Rufiji-RTU

Rufiji-RTU is the triangle batcher and intersection array of a mobile GPU's ray-tracing unit.
It takes leaf records for eight ray lanes from the traversal unit, spreads their triangles over eight identical slices that run a pipelined FP32 watertight ray-triangle test, and merges the results into the closest hit of each lane.
The top level `rufiji_rtu` holds the packer, the scatter-back allocator, the closest-hit registers, completion and the register port, and eight instances of the hardened slice `rtu_slice`, each with three 256x128 SRAMs.
It is implemented in ASAP7 at 850 MHz with OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/top15_final.png" width="480" alt="final top level of run top-15 after its three ECO rounds: the L-shaped die with eight slices, the 60 um spine and the notch">

The picture is the final top level of run top-15 after its three ECO rounds, drawn by scripts/layout_boxes.tcl and scripts/layout_picture.py from its database (slices grey, the L1 and texture notch hatched, flip-flops orange, other cells blue, filler cells included). The top's logic sits at the junction and along the spine west of it, with a cluster of flip-flops lower in the top column.

**The design is not signed off.**
At commit 5a0d5da the slice frames its queue entries by counting instead of by the header marker (Rufiji-RTU design review, row J), so the release build, `make` from a clean checkout into an empty build folder, is laid out again.
Its slice gives SIGNOFF PASS rtu_slice with 29 checks passed (N/A: lock, frozen, antenna, rebuilt, levels), in `signoff run --release` at commit 15c79f0 (run slice-15) and in `signoff run` on runs slice-17 and slice-18, each with setup +25.5 ps at SS and hold +9.3 ps at FF; runs/signoff.csv holds its figures.
The build folder has not survived the changes of machine, and the release build began again from an empty folder on 27 December 2026 at 08:53, at commit b1e9581 (runs slice-18 and top-23, runs/top-23.rst).
Since commits 8e3b9d3 and 0bbdac7 the top's port buffers and clock moves come in the clock tree stage, the global routing stage repairs setup on its parasitics, and the ECO has one round, which runs only where the route's extraction shows a violation (flow/rufiji_rtu/eco_check.tcl).
Top-23's detailed route went 29,425, 4,586, 3,203, 86, 9, 7 and 7 violations in its first seven iterations (12:38 to 14:22) and was in its eighth when this was written; its ECO check, the ECO round and the top's sign-off come after it, so no sign-off of the top exists at this commit.
Run top-21 (runs/top-21.rst) was routed with the earlier flow of two ECO rounds; on its route before the ECO the unit's SLVT share is 4.0% and the slice clock pins are within the limit at SS and FF, while flat timing fails (func SS setup -0.081 ns, hold -0.053 ns), as the ECO had not yet repaired it.
The latest top through the whole sign-off is run top-15 (commit a1d809b, runs/top-15.rst), on the RTL before the change and with the earlier clock tree: 27 checks pass, among them slack (setup +2.2 ps at SS, hold +0.8 ps at FF) and drc, while electrical (36 slew misses at SS) stays open, and faults cannot judge its clock-pin fault, because the project's clock-pin check fails on that layout at FF (slices 5 and 7 at +66.1 and +80.1 ps against 58.8 ps), so that run ends in SIGNOFF FAIL.
The misses are listed in `signoff/pending`, with the project's own checks of the targets that the command does not measure.
RTL freeze is declared at commit 53638f1, with the slice and die outlines in the specification (doc/plan.rst, section RTL freeze); the changes after it, the scan gates of the slice chains, the shared floating-point modules and the slice's count framing, are listed there with their reasons.

## Targets and measured results

Figures marked sign-off come from `signoff run`, the others from the flow's own timing at SS with 5% derates.
Timing through the SRAMs rests on their typical-only view with a 10% derate, so those figures are estimates.
The top's rows name runs top-15 and top-19, on the RTL before commit 5a0d5da, and top-21 where its route before the ECO gives a figure, until the release build's top is signed off.

| Target | Specification | Measured | Run | Commit | Status |
|---|---|---|---|---|---|
| Setup, slice, modes func and shift, SS, TT and FF | not negative at 1.176 ns | +25.5 ps at SS, res_ready to res_data_q[13] (sign-off, SIGNOFF PASS, rebudgeted port set) | slice-15 | 15c79f0 (layout of 5a0d5da) | closed |
| Hold, slice | not negative | +9.3 ps at FF, a scan link from u_tester.adder[0].u_fadd.a_held[10] into the prefetch entries (sign-off) | slice-15 | 15c79f0 (layout of 5a0d5da) | closed |
| Setup at SS, top | not negative at 1.176 ns | +2.2 ps, mode func, crossbar data to a closest-hit clock gate's enable; TT +165.8 ps, FF +239.3 ps; mode shift +327.6 ps at SS (sign-off after the three ECO rounds; before the ECO -106.3 ps extracted, after two rounds -19.6 ps) | top-15 | a1d809b | open (no sign-off of the release build) |
| Hold, top | not negative | +8.7 ps SS, +11.0 ps TT, +0.8 ps FF, both modes, the worst a scan link in u_link_in (sign-off after the three ECO rounds; before the ECO -54.7 ps extracted) | top-15 | a1d809b | open (no sign-off of the release build) |
| DRC, top | none | 0 violations on 570 of 2,847 windows, all items pass (sign-off; 197,834 markers in the 18 rules that stock blocks break too, not judged) | top-15 | a1d809b | open (no sign-off of the release build) |
| Sustained throughput | at least 660 tests per 1,000 cycles | 666.4 (workload), 666.7 (batch16 at BATCH_MAX 16) | top bench | 5242252 | closed |
| Result latency without contention | at most 6 cycles | 6 cycles | tests/latency | 53638f1 | closed |
| Slice start interval at FMA_UNITS 1, 2, 3 | 24, 12, 8 cycles | 24, 12, 8 | tests/rate | 5242252 | closed |
| Slice utilization at RTL freeze | 53% | 53.0% placed (scripts/check_floorplan.tcl), 57.2% routed (sign-off), frozen outline 112.644 x 163.620 um | slice-8 | 454cda1 | closed |
| Plain channels between slices | at most 12 um | 10.04 um (scripts/check_floorplan.tcl, final database) | top-15 | a1d809b | closed |
| SLVT share | at most 25% of cells | slice 4.0% (1,695 of 42,563 standard cells, final database); top alone 4.2% (3,060 of 72,729) and unit with eight slices 4.0% (16,620 of 413,233) on the routed top before its ECO (scripts/check_vt.tcl, PASS at each level) | slice-15; top-21 before the ECO | 15c79f0; 371f7ce | open (the top's final database not yet counted) |
| Static IR drop, slice | 1% (3% in all with the top) | VDD 0.30%, VSS 0.33% (sign-off) | slice-15 | 15c79f0 | closed |
| Static IR drop, top | 2% (3% with the slice, scripts/check_ir_sum.py) | VDD 1.97%, VSS 1.94% (sign-off, bumps as sources, PASS); with the slice's 0.37% and 0.34%: 2.34% and 2.29% (scripts/check_ir_sum.py, PASS) | top-15 | a1d809b | open (no sign-off of the release build) |
| Slice port budgets against flat timing | one set for all eight slices | runs/budget-top13: setup margin -0.160 ns at u_slice7 res_valid and -0.091 ns at u_slice7 qw_data, hold margin -0.006 ns at u_slice4 res_valid (final netlists and extraction); rebudgeted set in doc/plan.rst | top-13 with ECO | 884484c | superseded by the rebudgeted set |
| Slice port budgets, rebudgeted set | one set for all eight slices | runs/budget-top13-slice9: every group within budget in every instance, setup margin +0.034 ns at u_slice7 qw_data and res_valid, hold margin +0.015 ns at u_slice4 res_data (flat timing, top-13's final netlists with slice-9's after its second ECO) | top-13 with ECO, slice-9 | 7a3982a | superseded by the row below |
| Slice port budgets, rebudgeted set, with slice-10 | one set for all eight slices | runs/budget-top15r3-slice10: setup margin -0.018 ns at u_slice7 qw_credit (the only group under budget), hold margin +0.015 ns at u_slice1 qw_credit; flat timing func SS setup +0.002 ns, func FF hold -0.008 ns at a result FIFO register fed by u_slice1 res_data, shift SS hold -0.001 ns at a scan input (final netlists and extraction) | top-15, slice-10 | a1d809b | open |
| Slice clock pins against the top registers | within 5% of the period (58.8 ps) | SS: slices -34.3 to +35.0 ps, PASS; FF: u_slice5 +66.1 ps and u_slice7 +80.1 ps, FAIL, the others -5.4 to +45.7 ps (scripts/check_clock_pins.tcl, final database and extraction) | top-15 | a1d809b | open |
| Slice clock pins with the scripted distribution | within 5% of the period (58.8 ps) | on the route's extraction before the ECO: SS -30.9 to +9.5 ps, FF -7.4 to +21.3 ps, PASS at both (scripts/check_clock_pins.tcl; top-19: SS -33.7 to +7.6 ps, FF -5.4 to +23.9 ps) | top-21, detailed route | 371f7ce | open (the final extraction after the ECO is not yet read) |
| Power, mode func, TT | no limit; from the sustained workload's activity | slice 30.07 mW (slice testbench's stream activity); unit 263.5 mW in top-15 (top's workload activity, the eight slices at the 30.05 mW of slice-11, 23.1 mW in the top's cells); estimates, since each SRAM counts at 3 mW (sign-off) | slice-15; top-15 | 15c79f0; a1d809b | stated; no figure of the release build's top yet |
| Cells per slice | about 27,000 (estimate) | 35,693 at synthesis (sign-off), 32,810 without buffers and ties | slice-15 | 15c79f0 | estimate |
| Cells at the top | about 55,000 planned (corrected from 18,000), at most 110,000 | 60,509 at synthesis (54,876 without buffers and ties, judged by top-15's sign-off against the ceiling of 54,000 then in force); 75,882 standard cells placed in the final database | top-15 | a1d809b | estimate; within the corrected ceiling, not yet judged by a sign-off |
| Scan | full scan, 36 chains | 4 chains per slice, chains 32 to 35 at the top; shift simulation through the routed netlists of both levels passes (36 chains of 86 to 3,929 flops, 8,131 shift cycles) | top-15 | a1d809b | closed |
| Die area, slice | at most 18,431 um2 (goal) | 18,431 um2, 112.644 x 163.620 um (sign-off goal, PASS) | slice-15 | 15c79f0 | closed |
| Die area, top | at most 283,564 um2 (goal) | 283,563 um2, 727.812 x 389.610 um (final database; the goal not yet judged by a sign-off) | top-15 | a1d809b | open (no sign-off with the goal) |

FMA_UNITS is 2.

Known weaknesses, besides the open items of `signoff/pending`:

- `make signoff` has not yet run through in one call, and a full build has not fitted one session: the slice takes about an hour on 14 threads (66 min in slice-18), the top through global routing about an hour, its detailed route 1 h 40 min to 1 h 45 min (top-22, top-23), an ECO round of the top, where it runs, about an hour, mostly its route, and the top's sign-off over an hour (75 to 87 min on top-15), about 6 h 20 min in all (runs/top-23.rst). The release build runs `make slice-views top-synth`, then the slice's sign-off beside `make top-finish`, in a clean checkout that takes each new commit before the stages that read it, and its build folder, kept outside the checkout, has not survived the last eight changes of machine.
- The repair after global routing takes setup alone: a hold repair there took 54 min on one thread on top-23 and its cells overflowed the incremental global route (runs/top-23.rst), so hold rests on the ECO's round, which routes the top again. The global route itself is near its capacity at the junction: top-23's needed 17 extra iterations to clear its overflow, where top-22's, on the same layer settings, needed none.
- The top's ECO stage, now one round after its check, has not yet run through from a clean build, and whether one round closes what top-15's three did is not known; the buffering of clock pins over the slew limit that begins the round (flow/rufiji_rtu/clock_slew.tcl) has run only as probes on the release build's databases (runs/top-17.rst).
- Each route of the top's ECO assigns tracks to every net and took as long in its first iteration as the full route's (27 min in top-19 for a round that changed 121 nets; runs/top-19.rst). An ECO route that holds the unchanged nets as fixed wiring was probed on the slice and is not in the flow: the router could not clear the shorts between held wires and new cells' pins and stopped in its write-back (runs/top-21.rst).
- The top's ECO routes take no checkpoint, since on a checkpoint the router begins again at its first iteration's settings (top-16: about 1 h 50 min of a 3 h 8 min route made no progress; runs/top-16.rst); after a stop on a pin (DRT-1231) or a cut-off run the route begins again from the round's global route. The resume from a saved state (tests/eco/run.sh) has run only with a stand-in.
- The DRT-1231 stops on record (runs slice-8, slice-9, top-13 to top-17) named eight pins, seven of them the SI or SE pin of a scan flop (SDFHx*) and one a flop's D pin; SI is one M2 bar 0.123 um long and SE runs in M2 beside the ground rail, so a few vias nearby can leave them no access point. pin_access found an access point on every signal pin of top-15's database, so a check before the route does not foresee a stop, and nothing in the flow keeps new cells or wires off those pins.
- The ECO's check (flow/rufiji_rtu/eco_check.tcl) runs only on a routed top; the stage's handling of its verdict is tested with stand-ins (tests/eco/stage.sh), the check itself on no bad input.
- The clock tree stage chooses the clock gates' moves, leaf buffers and enable delays once, on the placement estimate, which on the slice misjudged moved clock nets by up to 35 ps (runs/slice-10.rst); the repairs after global routing and in the ECO take what they give, and the top's gated branches spread about their registers' mean.
- The slice clock offsets differ by 20 to 25 ps between SS and FF (top-23 on the clock tree's estimate: -12.9 to -9.0 ps at SS, +11.6 to +14.9 ps at FF), because the slice path holds about 307 um of wire and the top's tree is mostly cells.
- The top's hold repairs take the slice arcs 6% earlier, which the SS view's early side needs and which is about 14 ps more than the corrected FF view needs, so they add hold buffers on the slice outputs' paths that flat timing may not need.
- The 40% slew margin after global routing rests on top-15's worst ratio of routed to estimated slew (1.63); top-22's route still had 16 pins over the limit before its ECO.
- The packer registers qw_data[383:320] and drives each of those 64 bits over one net to all eight slices, though the slice reads only qw_data[319:0]: on top-19's global route the 63 nets of bits 382:320 held 3.7% of the guide length and about 2 ns of slew at the far slices, untimed and without a limit, since the slice's views give those pins no capacitance (runs/top-19.rst). Tying them at the top is an RTL change after RTL freeze and has not been made.
- Five mutants of the top's default draw survive the bench (26 of 30 caught, the bar): the result FIFO's registered ready and second-entry clock gate, the slice output_free and the tester sequencer's slot_free, which no stimulus at the top's ports seems to reach (a result waits at most seven cycles in its FIFO's first entry, and the slice's next one comes 12 cycles later; by reasoning and by probes in every bench run, not proved), and bit 19 of the leaves-completed counter, which needs 524,288 leaves.
- duplicates reports the port queries that flow/scripts/view_timing.tcl shares with scripts/check_views.tcl: the view writer takes its figures the way the check measures the netlist, so the check's 0.00 ps shows that the views carry those figures, not that the figures are right, which rests on flat timing (with the corrected FF view the top read res_data[64] within 0.4 ps of flat timing; runs/views-check.rst).
- `make views-check` fails on the views of slice-10 and top-15 at every corner (runs/views-check.rst). The corrected views of the release build agree with the slice's netlist on every figure that each view serves, but one arc per output cannot serve both sides, so the early side at SS (up to 27.7 ps late) and the late side at TT and FF (up to 23.6 ps early) stay off, and hold and setup across the slice boundary rest on flat timing.
- One unit per tester comes nearest the cell estimate but cannot reach the throughput target (runs/sizing.rst).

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
| `make flat` | flat timing of both levels' final netlists and extractions in modes func and shift at SS and FF, and the slice port budget table; fails on a negative setup or hold WNS or a negative budget margin |
| `make targets` | the checks of the targets that the sign-off command does not measure: floorplan, SLVT share of the slice, the top and the unit, slice clock pins, summed IR drop, result latency and the scan shift |
| `make handoff` | collects the hand-off views of both levels into build/handoff/ with a manifest (mk/handoff.mk) |
| `make views-check` | times each Liberty view against its own level's netlist and extraction (scripts/check_views.tcl) |

CI runs `.ci/run`, which installs what is missing and calls `make check`.

flow/rufiji_rtu/eco.tcl, the first of the top's two ECO rounds as it ran on top-22 at commit b1e9581, is outside the flow and CI since commit 8e3b9d3, which makes its edits in the clock tree stage; it now takes those edits from flow/rufiji_rtu/top_edits.tcl and has not run since.

## Layout

| Folder | Content |
|---|---|
| rtl/ | Verilog of both levels, one module per file |
| tb/ | the self-checking testbenches of the top and the slice |
| model/ | the bit-exact reference model and the generator of `tests/cases/` |
| tests/ | project tests: FP units, result latency, slice rate, four-state run, scan shift, simulation models, planted faults, the ECO stage's resume with a stand-in for the router, the ECO's slew repeaters and clock buffers with stand-ins for the timer and the database |
| constraints/ | SDC of each level in modes func and shift |
| flow/ | ORFS configurations and hooks of both levels and the shared synthesis and scan scripts |
| scripts/ | floorplan, Vt and flat-timing checks and the stage runner |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the run table and records |
