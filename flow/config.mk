FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# design and platform
export DESIGN_NAME = coquina_bse
export DESIGN_NICKNAME = coquina_bse
export PLATFORM = asap7
export PLATFORM_DIR ?= $(PROJECT_DIR)/build/platform/asap7_m7

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# ORFS reads a copy of the SDC from its results, so the SDC finds its parts here
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export ASAP7_USE_VT = LVT SLVT

# the macros have a typical view only, so both corners read the same one
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/parasitics.tcl

# synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
# L outline: 2:1 box with the timestamp unit's notch cut from its north-east corner
export DIE_AREA = 0 0 378 0 378 104 126 104 126 189 0 189
export CORE_AREA = 2.16 2.16 375.84 2.16 375.84 101.79 123.822 101.79 123.822 186.84 2.16 186.84

export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/pdn_share.tcl

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# spare clusters (flow/spare_map.txt), then scan chains stitched by location, once cells have places
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl

# clock tree
# The tree builder treats clock gates as macro sinks, and its default clusters of up to
# 168 um across spread the gates' arrivals, so they are clustered as tightly as registers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_size 8 -macro_clustering_max_diameter 50
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
# levels by which the copy path's gates move up the tree (post_cts.tcl)
export COPY_ENTRY1_LEVELS = 0
export COPY_ENTRY0_LEVELS = 1

# routing
# The tree's trunk nets on M4 to M7. The global router keeps leaf nets (those that reach
# registers) on the signal layers: in run 7, 64k of the clock nets' 74k guides lay on M1 to M3.
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_grt.tcl
export SKIP_REPORT_METRICS = 1
