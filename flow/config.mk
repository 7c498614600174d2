export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = aspp_head
export PLATFORM = asap7

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/aspp_head.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/aspp_head.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)
export ASAP7_USE_VT = LVT RVT SLVT

# LIBRARIES
export MACRO_NAMES = fakeram_256x128 fakeram7_256x256 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNER = WC
export CORNERS = slow fast
# The timer passes no rising edge through a clock gate whose enable is tied on, since a condition on
# the gate's falling arc then disables its default arc. Timing reads run-time copies of the register
# libraries without that condition, which the Makefile writes.
export GATE_LIBERTY = $(PROJECT_ROOT)/build/liberty
open_gates = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(GATE_LIBERTY)/$(notdir $(lib)),$(lib)))
export SLOW_LIB_FILES = $(call open_gates,$(WC_NLDM_LIB_FILES)) $(MACRO_LIBS)
export FAST_LIB_FILES = $(call open_gates,$(BC_NLDM_LIB_FILES)) $(MACRO_LIBS)
export LIB_FILES += $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/parasitics.tcl

# FLOORPLAN
# The core holds 62% of cells, taps and macro footprints at a width of 1.4 times its height.
# First synthesis: 13,480 um2 of cells, beside 45,031 um2 of macro footprints and about 11,900
# taps of 0.029 um2 (347 um2), gives 94,932 um2, so a core of 364.56 x 260.40 um. The sides are
# rounded up to the site (0.054 um) and the row (0.27 um), which leaves 62.0%, and the die adds a
# 1.08 um margin for the pins.
export CORE_AREA = 1.08 1.08 365.688 261.63
export DIE_AREA = 0 0 366.768 262.71
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/port_cells.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/place_repair.tcl

# CLOCK TREE
# A top over the logic band with region drivers and gate clones, and the tree builder's leaf clusters
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_top.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/clock_regions.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/clock_trim.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_MAX_SKEW = 20
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
