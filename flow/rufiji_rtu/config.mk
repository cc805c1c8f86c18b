export DESIGN_NAME = rufiji_rtu
export DESIGN_NICKNAME = rufiji_rtu
export PLATFORM = asap7

export PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW_DIR = $(PROJECT_DIR)/flow/rufiji_rtu

# sources, with the slice as a hardened macro
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  rufiji_rtu.v \
  rtu_link_in.v \
  rtu_packer.v \
  rtu_result_fifo.v \
  rtu_allocator.v \
  rtu_crossbar.v \
  rtu_closest_hit.v \
  rtu_completion.v \
  rtu_out_regs.v \
  rtu_regs.v \
  rtu_reg_port.v \
  rtu_sync2.v \
  rtu_clock_gate.v)
export SDC_FILE = $(PROJECT_DIR)/constraints/rufiji_rtu_func.sdc

# slice views, from the slice's own run
SLICE_VIEWS ?= $(PROJECT_DIR)/build/rtu_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/rtu_slice.lef
SLICE_LIB ?= $(SLICE_VIEWS)/rtu_slice_slow.lib
export ADDITIONAL_LEFS = $(wildcard $(SLICE_LEF))
export ADDITIONAL_LIBS = $(wildcard $(SLICE_LIB)) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
# the slice's layout, merged into the top's GDS
SLICE_GDS ?= $(PROJECT_DIR)/build/rtu_slice/results/asap7/rtu_slice/base/6_final.gds
export ADDITIONAL_GDS = $(wildcard $(SLICE_GDS))

# Synthesis takes the slice as a black box from its RTL ports, so the top can be synthesized and
# checked before the slice has views. Floorplan and later stages need the views.
export VERILOG_FILES += $(addprefix $(PROJECT_DIR)/rtl/, \
  rtu_slice.v \
  rtu_slice_queue.v \
  rtu_queue_ram.v \
  rtu_tester.v \
  rtu_tester_seq.v \
  rtu_result_buf.v \
  rtu_fma.v \
  rtu_fadd.v \
  rtu_lzc.v \
  rtu_fp_result.v \
  rtu_rcp_seed.v)
export SYNTH_BLACKBOXES = rtu_slice

# synthesis
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# DFFHQx4 has Q and no scan twin, so flops map to DFFHQN only
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# floorplan
# Die and core are derived from the slice abstract's size in the pre-floorplan hook: six slice
# columns with channels of at least 10 um, and two slice rows with a spine of at least 60 um.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/die_area.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/place_slices.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# repair at both corners, each with the slice's view of that corner
SLICE_FAST_LIB ?= $(SLICE_VIEWS)/rtu_slice_fast.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(SLICE_LIB))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(SLICE_FAST_LIB))

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_scan_stitch.tcl

# clock tree: the slice clock pins get a distribution of their own before the builder runs,
# which then builds the top registers' tree; the distribution joins that tree after it, and
# timing is repaired against the port budgets that the joined tree sets
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/slice_clock_tree.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export SLICE_SLOW_VIEW = $(SLICE_LIB)
export SLICE_FAST_VIEW = $(SLICE_FAST_LIB)
export TOP_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15

# global routing layers (flow/rufiji_rtu/fastroute.tcl), then the electrical repair after global
# routing, on its parasitics
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_post.tcl

# final report: M8 and M9 carry the mesh and need a resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_pre.tcl

# parasitics and routing layers
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/parasitics.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets route on M4 to M7. Held to M6 and M7, the top's 1,659 clock nets overflowed M6 at
# the junction in global routing (236 of 358 overflowing tracks), where the spine's straps take
# part of that layer.
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

export SKIP_REPORT_METRICS = 1
