# ------------------------------------------------------------------------------
# config.mk  ORFS settings of the row-swap engine
# ------------------------------------------------------------------------------

export PROJECT_DIR     ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR         = $(PROJECT_DIR)/flow

export PLATFORM         = asap7
export DESIGN_NAME      = sparrow_rrs
export DESIGN_NICKNAME  = sparrow_rrs

export VERILOG_FILES   ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE         = $(FLOW_DIR)/sdc/flow.sdc

# The flow SDC holds test_mode at 0 and leaves test_se free, so shift paths
# get hold repair; the sign-off modes hold both by case analysis.
export FLOW_SDC         = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

MACRO_NAMES             = fakeram7_256x256 fakeram_256x64
MACRO_LEFS              = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS              = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# LVT is the primary flavour, so flops and clock buffers are LVT.
export ASAP7_USE_VT         = LVT SLVT
export CORNER               = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock FAx1/HAxp5 adder map and ABC's own mapping inside synth leave
# long carry chains at this size, so both are off.
export ADDER_MAP_FILE       =
export SYNTH_ARGS           = -noabc

# DONT_USE_CELLS must also come from make's command line, because the
# platform overwrites it; the root Makefile passes this list, which must
# stay on one line.
# Six complex AND-OR and OR-AND cells drew 4 to 28 times the average rate
# of detailed-routing markers per instance after the router's third pass
# (runs/c01_clock_tree_trials.rst), so they are not used, at any drive.
export SPARROW_DONT_USE     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* AO221x* AO222x* AO33x* OA33x* OA222x* AO32x*

# ------------------------------------------------------------------------------
# Timing corners
# ------------------------------------------------------------------------------

export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
# Repair margins in ps. Run r08's margins of 30 ps inserted 10,820 hold
# buffers (8% of cell area) and still left hold at FF 14.8 ps short once
# routed. The repair stage after routing (eco) now works on the extracted
# wires, so the earlier stages keep only a small margin.
export SETUP_SLACK_MARGIN   = 10
export HOLD_SLACK_MARGIN    = 10

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline width over height, and the starting utilization of cells and
# macros over the core, in percent
export FLOORPLAN_RATIO      = 1.2
export FLOORPLAN_UTIL       = 54
export CORE_MARGIN          = 1.08

# The outline was derived from the synthesized area until RTL freeze. It
# is now fixed at what run r04 derived (11,362 um2 of cells and 25,855 um2
# of macros at 54%), a die of 289.980 x 241.650 um.
export CORE_WIDTH           = 287.820
export CORE_HEIGHT          = 239.490

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/tcl/core_size.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/tcl/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/tcl/macro_place.tcl

export MACRO_HALO           = 2.16
export MACRO_PLACE_HALO     = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_ROWS_HALO_X    = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y    = $(MACRO_HALO)

# Channel widths between macro columns, and the copy channel at the east edge
export MACRO_CHANNEL        = 30
export MACRO_STACK_GAP      = 0.5
export COPY_CHANNEL         = 35

# Scan replacement keeps the reset synchronizer stages as they are. Their
# distribution stages are plain flops and are scanned.
export SCAN_EXCLUDE         = *u_rst_sync?sync_stage* *u_rst_reg_sync?sync_stage*
export SCAN_CHAINS_CLK      = 16

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export PDN_TCL              = $(FLOW_DIR)/tcl/pdn.tcl
export BUMP_PITCH           = 50
export BUMP_OFFSET          = 25
export BUMP_PAD             = 16

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/tcl/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/tcl/scan_stitch.tcl

export PLACE_DENSITY        = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN    = 1
export TNS_END_PERCENT      = 100

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Signals stay on M1 to M7, so M8 and M9 carry power only
export MIN_ROUTING_LAYER    = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER    = M7

# Layer capacities for global routing, M2 and M3 derated more than the rest
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/tcl/grt_pre.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The clock tree settings have a file of their own, which only the clock
# tree stage and those after it depend on
include $(FLOW_DIR)/clock_tree.mk

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the grid analysis
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/tcl/final_pre.tcl

# Timing is judged per mode by scripts/report_timing.tcl, so the flow's own
# metric reports, several minutes a stage at this size, are left out
export SKIP_REPORT_METRICS    = 1
