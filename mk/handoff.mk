.PHONY: handoff top-views views-check

# A build folder other than build/ holds finished runs of both levels, so nothing of the flow is
# run for it and a missing file stops the hand-off.
HANDOFF_BUILD ?= build
handoff_stages = $(if $(filter build,$(HANDOFF_BUILD)),slice-views top-finish)
handoff = $(HANDOFF_BUILD)/handoff
handoff_slice = $(HANDOFF_BUILD)/rtu_slice/results/asap7/rtu_slice/base
handoff_slice_views = $(HANDOFF_BUILD)/rtu_slice/views
handoff_top = $(HANDOFF_BUILD)/rufiji_rtu/results/asap7/rufiji_rtu/base
handoff_top_stamps = $(HANDOFF_BUILD)/rufiji_rtu/stamps
handoff_top_views = $(HANDOFF_BUILD)/rufiji_rtu/views
handoff_commit = $(shell git describe --always --dirty --abbrev=12)

# timing views and abstract of the top, one corner a session, against the slice's views
top_views_orfs = $(orfs) NUM_CORES=2 DESIGN_CONFIG=$(CURDIR)/flow/rufiji_rtu/config.mk \
  WORK_HOME=$(abspath $(HANDOFF_BUILD))/rufiji_rtu SLICE_VIEWS=$(abspath $(handoff_slice_views))
top-views: $(handoff_stages)
	for corner in slow fast; do \
	  $(stage) $(handoff_top_stamps)/views_$$corner $(handoff_top_views)/rufiji_rtu_$$corner.lib \
	    "$(handoff_top_stamps)/finish $(handoff_slice_views)/rtu_slice_$$corner.lib flow/rufiji_rtu/views.tcl flow/scripts/view_timing.tcl" -- \
	    env VIEW_CORNER=$$corner TOP_VIEWS=$(abspath $(handoff_top_views)) \
	    $(top_views_orfs) run RUN_SCRIPT=$(CURDIR)/flow/rufiji_rtu/views.tcl RUN_LOG_NAME_STEM=6_views_$$corner; \
	done

# source, name in the hand-off, stage, corners
handoff_file = test -s $(1) || { echo "handoff: $(1) is missing" >&2; exit 1; }; \
  cp -L $(1) $(handoff)/$(2); \
  printf '%s\t%s\t%s\t%s\t%s\t%s\n' $(2) $$(stat -c %s $(handoff)/$(2)) $$(sha256sum $(handoff)/$(2) | cut -d' ' -f1) \
    '$(3)' '$(4)' '$(handoff_commit)' >> $(handoff)/manifest.part

# The slice abstract is placed in R0 and MX. The flow's abstract has no SYMMETRY statement, which
# OpenROAD does not need, but a tool that follows the LEF rule then allows R0 only, so the
# hand-off's copy states SYMMETRY X. Source, copy.
handoff_lef_symmetry = test -s $(1) || { echo "handoff: $(1) is missing" >&2; exit 1; }; \
  ! grep -q SYMMETRY $(1) || { echo "handoff: $(1) has a SYMMETRY statement already" >&2; exit 1; }; \
  sed '/^  SIZE .* ;$$/a\  SYMMETRY X ;' $(1) > $(2); \
  test "$$(grep -c '^  SYMMETRY X ;$$' $(2))" = 1 || { echo "handoff: no SIZE line for SYMMETRY in $(1)" >&2; exit 1; }

# ORFS extracts once on asap7 (rcx_patterns.rules holds a single process corner), so each level
# hands over one SPEF for SS, TT and FF.
spef_corners = SS TT FF from one extraction corner

handoff: top-views
	rm -rf $(handoff)
	mkdir -p $(handoff)/rtu_slice $(handoff)/rufiji_rtu
	$(call handoff_file,$(handoff_slice)/6_final.gds,rtu_slice/rtu_slice.gds,slice finish,all)
	$(call handoff_file,$(handoff_slice)/6_final.v,rtu_slice/rtu_slice.v,slice finish after scan and ECO,all)
	$(call handoff_lef_symmetry,$(handoff_slice_views)/rtu_slice.lef,$(handoff)/rtu_slice.lef.part)
	$(call handoff_file,$(handoff)/rtu_slice.lef.part,rtu_slice/rtu_slice.lef,slice views (flow/rtu_slice/views.tcl) with SYMMETRY X,all)
	rm $(handoff)/rtu_slice.lef.part
	$(call handoff_file,$(handoff_slice_views)/rtu_slice_slow.lib,rtu_slice/rtu_slice_slow.lib,slice views (flow/rtu_slice/views.tcl),SS)
	$(call handoff_file,$(handoff_slice_views)/rtu_slice_typical.lib,rtu_slice/rtu_slice_typical.lib,slice views (flow/rtu_slice/views.tcl),TT)
	$(call handoff_file,$(handoff_slice_views)/rtu_slice_fast.lib,rtu_slice/rtu_slice_fast.lib,slice views (flow/rtu_slice/views.tcl),FF)
	$(call handoff_file,$(handoff_slice)/6_final.spef,rtu_slice/rtu_slice.spef,slice finish,$(spef_corners))
	$(call handoff_file,constraints/rtu_slice_func.sdc,rtu_slice/rtu_slice_func.sdc,checkout,all)
	$(call handoff_file,constraints/rtu_slice_shift.sdc,rtu_slice/rtu_slice_shift.sdc,checkout,all)
	$(call handoff_file,$(handoff_top)/6_final.gds,rufiji_rtu/rufiji_rtu.gds,top finish with the slice merged,all)
	$(call handoff_file,$(handoff_top)/6_final.v,rufiji_rtu/rufiji_rtu.v,top finish after scan and ECO,all)
	$(call handoff_file,$(handoff_top_views)/rufiji_rtu.lef,rufiji_rtu/rufiji_rtu.lef,top views (flow/rufiji_rtu/views.tcl),all)
	$(call handoff_file,$(handoff_top_views)/rufiji_rtu_slow.lib,rufiji_rtu/rufiji_rtu_slow.lib,top views (flow/rufiji_rtu/views.tcl),SS)
	$(call handoff_file,$(handoff_top_views)/rufiji_rtu_fast.lib,rufiji_rtu/rufiji_rtu_fast.lib,top views (flow/rufiji_rtu/views.tcl),FF)
	$(call handoff_file,$(handoff_top)/6_final.spef,rufiji_rtu/rufiji_rtu.spef,top finish,$(spef_corners))
	$(call handoff_file,constraints/rufiji_rtu_func.sdc,rufiji_rtu/rufiji_rtu_func.sdc,checkout,all)
	$(call handoff_file,constraints/rufiji_rtu_shift.sdc,rufiji_rtu/rufiji_rtu_shift.sdc,checkout,all)
	{ printf 'file\tbytes\tsha256\tstage\tcorners\tcommit\n'; cat $(handoff)/manifest.part; } > $(handoff)/MANIFEST.tsv
	rm $(handoff)/manifest.part

# Each Liberty view against its own level's netlist and extraction in the hand-off; the top's
# netlist takes the slice's view of the same corner. Every run is made before the verdict.
view_checks = rtu_slice:slow rtu_slice:typical rtu_slice:fast rufiji_rtu:slow rufiji_rtu:fast
views-check: handoff
	status=0; \
	for run in $(view_checks); do \
	  level=$${run%:*}; corner=$${run#*:}; out=$(handoff)/check/$$level-$$corner; \
	  mkdir -p $$out; \
	  env LEVEL=$$level CORNER=$$corner VIEW=$(handoff)/$$level/$${level}_$$corner.lib \
	    NETLIST=$(handoff)/$$level/$$level.v SPEF=$(handoff)/$$level/$$level.spef \
	    SDC=$(handoff)/$$level/$${level}_func.sdc SLICE_VIEW=$(handoff)/rtu_slice/rtu_slice_$$corner.lib OUT=$$out \
	    sta -no_init -exit scripts/check_views.tcl > $$out/check.log 2>&1 || status=1; \
	  grep -E '^VIEWS (PASS|FAIL)' $$out/check.log || { echo "VIEWS FAIL $$level $$corner: no verdict in $$out/check.log"; status=1; }; \
	done; \
	for file in $$(cd $(handoff) && find check -type f | sort); do \
	  case $$file in *-slow/*) corner=SS;; *-typical/*) corner=TT;; *) corner=FF;; esac; \
	  printf '%s\t%s\t%s\t%s\t%s\t%s\n' $$file $$(stat -c %s $(handoff)/$$file) $$(sha256sum $(handoff)/$$file | cut -d' ' -f1) \
	    'views-check (scripts/check_views.tcl)' $$corner '$(handoff_commit)' >> $(handoff)/MANIFEST.tsv; \
	done; \
	exit $$status
