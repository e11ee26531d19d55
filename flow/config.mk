CHEST_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHEST_FLOW := $(CHEST_ROOT)/flow
CHEST_MACROS = fakeram_256x64 fakeregfile_128x64 fakeram_256x128

# DESIGN
export DESIGN_NAME = chest
export DESIGN_NICKNAME = chest
export PLATFORM = asap7
export VERILOG_FILES ?= $(sort $(wildcard $(CHEST_ROOT)/rtl/*.sv))
export SDC_FILE = $(CHEST_ROOT)/constraints/chest_func.sdc
export CHEST_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(foreach macro,$(CHEST_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(CHEST_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# The implementation flow leaves scan_en free so that scan hops are timed
# and hold-repaired together with the functional paths.
export CHEST_SCAN_FREE = 1

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL ?= 1
export SYNTH_MINIMUM_KEEP_SIZE ?= 0
export ABC_CLOCK_PERIOD_IN_PS = 889
# The platform's adder map builds ripple chains of FAx1 and HAxp5 cells,
# which left 0.45 ns of negative slack at placement. Without it the adders
# keep Yosys's Kogge-Stone carry structure.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
export CORE_UTILIZATION ?= 54
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 2.16
export CHEST_UTIL_BAND = 52 64
export POST_FLOORPLAN_TCL = $(CHEST_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CHEST_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(CHEST_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(CHEST_FLOW)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(CHEST_FLOW)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(CHEST_FLOW)/post_detail_place.tcl
export CHEST_SCAN_CHAINS = 16
