export DESIGN_NAME = ntm_probe
export DESIGN_NICKNAME = ntm_probe
export PLATFORM = asap7

NTM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
NTM_FLOW := $(NTM_ROOT)/flow/ntm_probe
NTM_COMMON := $(NTM_ROOT)/flow/common
NTM_BUILD ?= $(NTM_ROOT)/build/ntm_probe
export NTM_ROOT

# SOURCES
NTM_RTL ?= $(NTM_ROOT)/rtl
export VERILOG_FILES ?= $(filter-out %/ntm_top.sv,$(sort $(wildcard $(NTM_RTL)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(NTM_FLOW)/ntm_probe.sdc
export NTM_FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# MACROS
NTM_MACROS = fakeram_256x128 fakeregfile_128x64
NTM_MACRO_LIBS = $(foreach m,$(NTM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS = $(foreach m,$(NTM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(NTM_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(NTM_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(NTM_MACRO_LIBS)
# Typical serves the clock pin slew report only (CORNERS=typical)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(NTM_MACRO_LIBS)

# SYNTHESIS
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# Flat: ABC then folds the inverter that every QN-only flop brings into the logic across unit boundaries
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
export NTM_REVISION ?= a0
-include $(NTM_BUILD)/floorplan.mk
export POST_FLOORPLAN_TCL = $(NTM_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(NTM_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(NTM_FLOW)/pins.tcl
export MACRO_PLACE_HALO = 1 1
export NTM_REGFILE_CHANNEL = 4.32
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(NTM_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(NTM_FLOW)/global_place_post.tcl
export NTM_SCAN_CHAINS = 4
export NTM_SYNC_FIRST_STAGE = *stage1*

# CLOCK TREE
export LAYER_PARASITICS_FILE = $(NTM_COMMON)/parasitics.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(NTM_COMMON)/macro_clock_detach.tcl
export POST_CTS_TCL = $(NTM_COMMON)/post_cts.tcl
# Tree nets are kept on one side of each register file (clock_tree_sides.tcl). A register across a file moves
# to a leaf buffer on its own side whose clock arrives within this many ps of its own leaf's.
export NTM_CTS_SIDE_SKEW = 10
# The tree's repair takes NTM_CTS_HOLD_MARGIN of hold margin (post_cts.tcl). At global route the flow repairs setup, and
# global_route_hold.tcl then repairs hold with 20 ps of margin and at most 3% of the cells in new buffers: the routed p9
# missed hold by up to 32 ps at FF after the tree had met it with 10 ps, and flat timing at the top reads
# hold inside a block a few ps worse than the block alone. global_route_setup.tcl then repairs setup again and
# hold at 10 ps with a bound of its own.
export HOLD_SLACK_MARGIN = -100
export NTM_CTS_HOLD_MARGIN = 10
export POST_GLOBAL_ROUTE_TCL = $(NTM_FLOW)/global_route_setup.tcl
export NTM_GRT_HOLD_MARGIN = 20
export NTM_GRT_HOLD_BUFFER_PERCENT = 3
# Repair keeps 20% below the slew limit and 10% below the capacitance limit: 155 pins of the routed p9
# were over the 320 ps limit after a repair that had aimed at the limit itself.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
