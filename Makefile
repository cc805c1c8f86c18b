SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
# Thread counts are pinned, since a stage's result depends on its thread count and the count is
# part of each stage's command: a stage run with another count is redone. `make signoff`,
# `make flat` and `make targets` therefore find every stage that a stage target built.
# The slice's stages take the machine's cores but one, as the top's do in their routes: nothing
# else runs beside them in a build.
override NUM_CORES := 14
# The top's detailed routing and its ECO are most of its run (91 minutes on 14 threads in run
# top-12), so they take the machine's cores but one.
override TOP_ROUTE_CORES := 14
# the top's other stages
override TOP_CORES := 12
export TMPDIR ?= /tmp

stage = scripts/run_stage.sh
# ORFS runs its steps one after another, so it gets no share of this make's job slots
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)

slice_orfs = $(orfs) DESIGN_CONFIG=$(CURDIR)/flow/rtu_slice/config.mk WORK_HOME=$(CURDIR)/build/rtu_slice
slice_results = build/rtu_slice/results/asap7/rtu_slice/base
slice_stamps = build/rtu_slice/stamps
slice_rtl = $(addprefix rtl/, rtu_slice.v rtu_slice_queue.v rtu_queue_ram.v rtu_tester.v rtu_tester_seq.v \
  rtu_result_buf.v rtu_fma.v rtu_fadd.v rtu_lzc.v rtu_fp_result.v rtu_rcp_seed.v rtu_clock_gate.v)
slice_signoff_scripts = flow/scripts/eco_extract.tcl flow/rtu_slice/eco.tcl flow/rtu_slice/eco_repair.tcl flow/rtu_slice/views.tcl flow/scripts/view_timing.tcl
slice_inputs = $(slice_rtl) $(filter-out $(slice_signoff_scripts),$(sort $(wildcard flow/rtu_slice/*))) \
  flow/scripts/synth.tcl flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_chain.tcl \
  constraints/rtu_slice_func.sdc constraints/rtu_slice_shift.sdc
slice_views = build/rtu_slice/views
# the ECO stage's steps, shared by both levels (flow/scripts/eco_run.tcl)
eco_scripts = $(addprefix flow/scripts/, eco_run.tcl eco_load.tcl eco_common.tcl eco_route.tcl eco_access.tcl eco_report.tcl)

top_orfs = $(orfs) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(CURDIR)/flow/rufiji_rtu/config.mk WORK_HOME=$(CURDIR)/build/rufiji_rtu
top_results = build/rufiji_rtu/results/asap7/rufiji_rtu/base
top_stamps = build/rufiji_rtu/stamps
top_inputs = rtl flow/rufiji_rtu/config.mk flow/scripts/synth.tcl constraints/rufiji_rtu_func.sdc
top_floorplan_inputs = $(addprefix flow/rufiji_rtu/, die_area.tcl floorplan.tcl place_slices.tcl pins.tcl pdn.tcl) \
  flow/scripts/top_geometry.tcl flow/scripts/scan_swap.tcl
top_place_inputs = flow/scripts/top_scan_stitch.tcl flow/scripts/scan_chain.tcl flow/rufiji_rtu/parasitics.tcl

.PHONY: all check model model-check tests test-fp test-models test-latency test-rate test-xprop test-eco \
        bench bench-slice bench-top early early-slice early-top floorplan-check scan-check \
        slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-eco slice-finish slice-views \
        top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-finish \
        signoff signoff-slice signoff-top flat targets clean

all: signoff

# reference model and its generated cases
model:
	python3 model/gen_cases.py

model-check:
	python3 model/test_fp32.py

# project tests
tests: model-check test-models test-fp test-latency test-rate test-xprop test-eco

test-models:
	tests/models/run.sh

test-fp:
	tests/fp/run.sh

test-latency:
	tests/latency/run.sh

test-rate:
	tests/rate/run.sh

test-xprop:
	tests/xprop/run.sh

test-eco:
	tests/eco/run.sh
	tests/eco/slew_split.sh
	tests/eco/clock_slew.sh
	tests/eco/stage.sh

# sign-off benches on the RTL
bench: bench-slice bench-top

bench-slice:
	signoff run signoff/rtu_slice.toml --only lock,design,bench,coverage,mutants

bench-top:
	signoff run signoff/rufiji_rtu.toml --only lock,design,bench,coverage,mutants

# slice flow
slice-synth:
	$(stage) $(slice_stamps)/synth $(slice_results)/1_synth.odb "$(slice_inputs)" -- \
	  $(slice_orfs) do-yosys-canonicalize do-yosys do-1_synth

slice-floorplan: slice-synth
	$(stage) $(slice_stamps)/floorplan $(slice_results)/2_floorplan.odb "$(slice_stamps)/synth" -- \
	  $(slice_orfs) do-floorplan

slice-place: slice-floorplan
	$(stage) $(slice_stamps)/place $(slice_results)/3_place.odb "$(slice_stamps)/floorplan" -- \
	  $(slice_orfs) do-place

slice-cts: slice-place
	$(stage) $(slice_stamps)/cts $(slice_results)/4_cts.odb "$(slice_stamps)/place" -- \
	  $(slice_orfs) do-cts

slice-grt: slice-cts
	$(stage) $(slice_stamps)/grt $(slice_results)/5_1_grt.odb "$(slice_stamps)/cts" -- \
	  $(slice_orfs) do-5_1_grt

slice-route: slice-grt
	$(stage) $(slice_stamps)/route $(slice_results)/5_route.odb "$(slice_stamps)/grt" -- \
	  $(slice_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

slice-eco: slice-route
	$(stage) $(slice_stamps)/eco_extract $(slice_results)/5_3_fillcell.spef "$(slice_stamps)/route flow/scripts/eco_extract.tcl" -- \
	  $(slice_orfs) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(stage) $(slice_stamps)/eco $(slice_results)/5_4_eco.odb "$(slice_stamps)/eco_extract flow/rtu_slice/eco.tcl flow/rtu_slice/eco_repair.tcl $(eco_scripts)" -- \
	  $(slice_orfs) ECO_REPAIR="$(CURDIR)/flow/rtu_slice/eco.tcl $(CURDIR)/flow/rtu_slice/eco_repair.tcl" ECO_SDC=$(CURDIR)/constraints/rtu_slice_func.sdc ECO_SCAN_EN_FREE=1 \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_run.tcl RUN_LOG_NAME_STEM=5_4_eco

slice-finish: slice-eco
	$(stage) $(slice_stamps)/finish $(slice_results)/6_final.gds "$(slice_stamps)/eco" -- \
	  $(slice_orfs) do-finish do-gds

# abstract and timing views for the top, one corner a session
slice-views: slice-finish
	for corner in slow fast typical; do \
	  $(stage) $(slice_stamps)/views_$$corner $(slice_views)/rtu_slice_$$corner.lib \
	    "$(slice_stamps)/finish flow/rtu_slice/views.tcl flow/scripts/view_timing.tcl" -- \
	    env VIEW_CORNER=$$corner SLICE_VIEWS=$(CURDIR)/$(slice_views) \
	    $(slice_orfs) run RUN_SCRIPT=$(CURDIR)/flow/rtu_slice/views.tcl RUN_LOG_NAME_STEM=6_views_$$corner; \
	done

# top flow
top-synth:
	$(stage) $(top_stamps)/synth $(top_results)/1_2_yosys.v "$(top_inputs)" -- \
	  $(top_orfs) do-yosys-canonicalize do-yosys

top-floorplan: top-synth slice-views
	$(stage) $(top_stamps)/floorplan $(top_results)/2_floorplan.odb "$(top_stamps)/synth $(slice_stamps)/views_slow $(slice_stamps)/views_fast $(top_floorplan_inputs)" -- \
	  $(top_orfs) do-1_synth do-floorplan

top-place: top-floorplan
	$(stage) $(top_stamps)/place $(top_results)/3_place.odb "$(top_stamps)/floorplan $(top_place_inputs)" -- \
	  $(top_orfs) do-place

top-cts: top-place
	$(stage) $(top_stamps)/cts $(top_results)/4_cts.odb "$(top_stamps)/place $(addprefix flow/rufiji_rtu/, slice_clock_tree.tcl cts_post.tcl slice_clock_tap.tcl gate_clock_balance.tcl top_edits.tcl) scripts/liberty_clock_tree.tcl" -- \
	  $(top_orfs) do-cts

# The flow's own repair after global routing is skipped: flow/rufiji_rtu/grt_post.tcl repairs
# slew and setup on the global route's parasitics in its stead.
top-grt: top-cts
	$(stage) $(top_stamps)/grt $(top_results)/5_1_grt.odb "$(top_stamps)/cts flow/rufiji_rtu/fastroute.tcl flow/rufiji_rtu/grt_post.tcl flow/rufiji_rtu/eco_slew_split.tcl" -- \
	  $(top_orfs) SKIP_INCREMENTAL_REPAIR=1 do-5_1_grt

top-route: top-grt
	$(stage) $(top_stamps)/route $(top_results)/5_route.odb "$(top_stamps)/grt" -- \
	  $(top_orfs) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# timing and electrical repair on the routed top, against its extraction, in one round: it
# buffers clock pins over the slew limit (flow/rufiji_rtu/clock_slew.tcl) and repairs slew,
# setup and hold; the port buffers and clock moves come in the clock tree stage, and a setup
# repair on the global route's parasitics before the detailed route. A check on the route's
# extraction first (flow/rufiji_rtu/eco_check.tcl) decides whether the round runs at all: a
# round routes the top again, about an hour.
# The stage keeps its state after each step (5_4_eco_state.txt), so that a run cut off by the end
# of a session goes on from its last round or repair when the stage's inputs are the same
# (tests/eco/run.sh). The top's routes take no checkpoint: on a checkpoint the router begins
# again at its first iteration's settings, and in top-16's ECO round 1 the iterations on the
# checkpoint made no progress for about 1 h 50 min, as many iterations as a route from the
# round's global route takes to the same count (runs/top-16.rst), so a stop on a pin (DRT-1231)
# or a cut-off route goes on from the round's global route.
top_eco_rounds = flow/rufiji_rtu/eco_repair.tcl
top-eco: top-route
	$(stage) $(top_stamps)/eco_extract $(top_results)/5_3_fillcell.spef "$(top_stamps)/route flow/scripts/eco_extract.tcl" -- \
	  $(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(stage) $(top_stamps)/eco_check $(top_results)/5_4_eco_check.txt "$(top_stamps)/eco_extract flow/rufiji_rtu/eco_check.tcl flow/rufiji_rtu/gate_clock_balance.tcl flow/rufiji_rtu/fastroute.tcl $(eco_scripts)" -- \
	  $(top_orfs) FASTROUTE_TCL=$(CURDIR)/flow/rufiji_rtu/fastroute.tcl ECO_SDC=$(CURDIR)/constraints/rufiji_rtu_func.sdc ECO_SCAN_EN_FREE=0 \
	  run RUN_SCRIPT=$(CURDIR)/flow/rufiji_rtu/eco_check.tcl RUN_LOG_NAME_STEM=5_4_eco_check
	$(stage) $(top_stamps)/eco $(top_results)/5_4_eco.odb "$(top_stamps)/eco_check $(sort $(top_eco_rounds)) flow/rufiji_rtu/eco_stage.sh flow/rufiji_rtu/eco_timing.tcl flow/rufiji_rtu/gate_clock_balance.tcl flow/rufiji_rtu/eco_slew_split.tcl flow/rufiji_rtu/clock_slew.tcl flow/rufiji_rtu/fastroute.tcl $(eco_scripts)" -- \
	  flow/rufiji_rtu/eco_stage.sh $(top_results) $(top_orfs) NUM_CORES=$(TOP_ROUTE_CORES) FASTROUTE_TCL=$(CURDIR)/flow/rufiji_rtu/fastroute.tcl ECO_REPAIR="$(addprefix $(CURDIR)/,$(top_eco_rounds))" ECO_SDC=$(CURDIR)/constraints/rufiji_rtu_func.sdc ECO_SCAN_EN_FREE=0 \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_run.tcl RUN_LOG_NAME_STEM=5_4_eco

top-finish: top-eco
	$(stage) $(top_stamps)/finish $(top_results)/6_final.gds "$(top_stamps)/eco flow/rufiji_rtu/final_pre.tcl" -- \
	  $(top_orfs) do-finish do-gds

# checks before routing
early: early-slice early-top

early-slice: slice-place
	signoff run signoff/rtu_slice.toml --early $(slice_results)/3_place.odb

early-top: top-synth
	signoff run signoff/rufiji_rtu.toml --early $(top_results)/1_2_yosys.v

floorplan-check: slice-place
	LEVEL=rtu_slice ODB=$(slice_results)/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl
	ODB=$(slice_results)/3_place.odb openroad -exit -no_init scripts/check_vt.tcl

scan-check: slice-place
	SLICE_ODB=$(slice_results)/3_place.odb tests/scan/run.sh slice

# full sign-off, outside CI
signoff: signoff-slice signoff-top flat targets

signoff-slice: slice-finish
	signoff run signoff/rtu_slice.toml

signoff-top: top-finish
	signoff run signoff/rufiji_rtu.toml

# the project's own checks of the targets that the sign-off command does not measure
# The slice's port budgets as constraints/rtu_slice_func.sdc sets them (the rebudgeted set); the
# budget table puts them beside those of the first set, from the final netlists of run top-13.
slice_budgets = qw_data:0.770:0 res_valid:0.840:-0.021 res_data:0.647:-0.019
# Every mode and corner runs, and the budget table after them, even when one of them fails, so
# that all the figures can be read. The target fails at the end if any of them did.
flat: top-finish
	failed=""; \
	for mode in func shift; do for corner in slow fast; do \
	  env TOP_NETLIST=$(top_results)/6_final.v SLICE_NETLIST=$(slice_results)/6_final.v \
	    TOP_SPEF=$(top_results)/6_final.spef SLICE_SPEF=$(slice_results)/6_final.spef GROUP_BUDGETS="$(slice_budgets)" \
	    MODE=$$mode CORNER=$$corner OUT=build/flat/$$mode-$$corner sta -no_init -exit scripts/flat_timing.tcl \
	    || failed="$$failed $$mode-$$corner"; \
	done; done; \
	python3 scripts/budget_table.py --setup build/flat/func-slow/ports.csv --hold build/flat/func-fast/ports.csv \
	  --before runs/budget-top13.csv --title "Slice port budgets against flat timing" --output build/flat/budget \
	  || failed="$$failed budget"; \
	if [ -n "$$failed" ]; then echo "flat: FAIL in$$failed"; exit 1; fi

targets: top-finish
	LEVEL=rtu_slice RTL_FREEZE=1 ODB=$(slice_results)/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl
	LEVEL=rufiji_rtu ODB=$(top_results)/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl
	ODB=$(top_results)/6_final.odb SLICE_ODB=$(slice_results)/6_final.odb openroad -exit -no_init scripts/check_vt.tcl
	for corner in slow fast; do \
	  CORNER=$$corner ODB=$(top_results)/6_final.odb SPEF=$(top_results)/6_final.spef \
	    openroad -exit -no_init scripts/check_clock_pins.tcl; \
	done
	python3 scripts/check_ir_sum.py
	tests/latency/run.sh
	SLICE_ODB=$(slice_results)/6_final.odb TOP_ODB=$(top_results)/6_final.odb tests/scan/run.sh top

# what CI runs
check: tests bench early floorplan-check scan-check

clean:
	rm -rf build/rtu_slice build/rufiji_rtu build/tests build/signoff

# hand-off views and their check against the netlists
include mk/handoff.mk
