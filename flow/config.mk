PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOOKS := $(PROJECT)/flow

# DESIGN
export DESIGN_NAME = rbi
export DESIGN_NICKNAME = rbi
export PLATFORM = asap7
export PLATFORM_DIR ?= $(PROJECT)/build/platform/asap7

RTL_PACKAGE := $(PROJECT)/rtl/rbi_pkg.sv
export VERILOG_FILES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard $(PROJECT)/rtl/*.sv)))
export RBI_CONSTRAINTS = $(PROJECT)/constraints
export SDC_FILE = $(RBI_CONSTRAINTS)/flow.sdc

SRAM_NAMES := fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# CORNERS
# Synthesis maps at the slow corner. Later stages repair setup at the slow
# corner and hold at both. The SRAMs have one view, used for both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# Our own script: full adders in the carry-save trees, clock gates for
# enables, and ABC at the clock period with LVT and RVT. LVT first gives the
# flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_HOOKS)/synth.tcl
export RBI_ADDER_MAP = $(FLOW_HOOKS)/adders.v
export RBI_ABC_SCRIPT = $(FLOW_HOOKS)/abc_map.script
export ABC_CLOCK_PERIOD_IN_PS = 943

# Module hierarchy keeps lanes apart (flat synthesis merges their equal
# registers) and keeps module names on the cells.
export SYNTH_HIERARCHICAL = 1

# FLOORPLAN
# Sizes, macros, pins, the M7 reservation and the grid are our own scripts.
# Pins are placed with the floorplan, so the flow's own pin placement is
# skipped.
export PRE_FLOORPLAN_TCL = $(FLOW_HOOKS)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_HOOKS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_HOOKS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_HOOKS)/macros.tcl
# Space between the site-frame and type-constant macros of the north-east
# column, one 2.16 um step (flow/macros.tcl)
export RBI_COLUMN_GAP = 2.16
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PRE_PDN_TCL = $(FLOW_HOOKS)/reserve_m7.tcl
export PDN_TCL = $(FLOW_HOOKS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_HOOKS)/pdn_stacks.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_HOOKS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_HOOKS)/place_repair.tcl

# CLOCK TREE
# Timing repair follows the tree in our own hook, once the SRAM clocks are
# back on it and the port budgets count from the built tree.
# The tree keeps the same number of levels through clock gates as beside
# them. Without that the gated branches were two or three buffers deep and
# the register tree five, and shift paths between them failed hold by up to
# 120 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels
export PRE_CTS_TCL = $(FLOW_HOOKS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_HOOKS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RBI_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_HOOKS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_HOOKS)/grt_post.tcl

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_HOOKS)/layer_rc.tcl
