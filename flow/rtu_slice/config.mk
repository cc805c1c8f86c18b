export DESIGN_NAME = rtu_slice
export DESIGN_NICKNAME = rtu_slice
export PLATFORM = asap7

export PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))/../..)
export SLICE_FLOW_DIR = $(PROJECT_DIR)/flow/rtu_slice

# sources
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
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
  rtu_rcp_seed.v \
  rtu_clock_gate.v)
export SDC_FILE = $(PROJECT_DIR)/constraints/rtu_slice_func.sdc
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# synthesis
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export POST_SYNTH_TCL = $(SLICE_FLOW_DIR)/synth_post.tcl

# DFFHQx4 has Q and no scan twin, so flops map to DFFHQN only
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# floorplan
# The outline frozen at RTL freeze (doc/plan.rst, section RTL freeze): flow/scripts/slice_outline.tcl
# on the placed slice of run slice-7, 9,441 um2 of cells with scan flops and taps and of SRAM (LEF
# outlines) at 53% and the plan's aspect, give a core of 110.484 x 161.460 um.
export DIE_AREA = 0 0 112.644 163.62
export CORE_AREA = 1.08 1.08 111.564 162.54
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export IO_CONSTRAINTS = $(SLICE_FLOW_DIR)/pins.tcl
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl

# repair at both corners, so hold is also met at FF; the SRAM has the same typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl

# clock tree
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/cts_post.tcl
export SLICE_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
# A margin of 15 ps ran out of hold buffers after the tree (RSZ-0060 at 7,774 buffers, -9.3 ps
# left on a scan input), so the slice keeps 10 ps.
export HOLD_SLACK_MARGIN = 10

# parasitics and routing layers
export LAYER_PARASITICS_FILE = $(SLICE_FLOW_DIR)/parasitics.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

export SKIP_REPORT_METRICS = 1
