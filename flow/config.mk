# Layout settings for maringa_ceq

FLOW_SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_SETTINGS_DIR)/..)

# Design and kit
export DESIGN_NAME = maringa_ceq
export DESIGN_NICKNAME = maringa_ceq
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# SRAM views from the PDK, since the flow's platform lacks the 256x32
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Setup at the slow corner, hold at the fast one
export CORNERS = slow fast

# Outline fixed at the RTL freeze (4541bea): 1,300,883 um2 of cells (flops counted as scan flops) and
# 318,292 um2 of SRAMs over 0.56 give 2.89 mm2, so a core of 1939.20 by 1493.10 um on the site and row grid
# (scripts/outline.py)
export DIE_AREA = 0 0 1959.36 1515.78
export CORE_AREA = 10.08 11.34 1949.28 1504.44

# Routing layers and tracks on the cells' grid
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MAKE_TRACKS = $(FLOW_SETTINGS_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SETTINGS_DIR)/routing_layers.tcl

# Floorplan hooks: scan swap, SRAM rows, channel blockages, supply grid
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS_DIR)/macros.tcl
export MACRO_PLACE_HALO = 4 4
export PDN_TCL = $(FLOW_SETTINGS_DIR)/pdn.tcl

# Placement: pin sides, scan stitching, broadcast trees, density
export PRE_IO_PLACEMENT_TCL = $(FLOW_SETTINGS_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS_DIR)/global_place_post.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree with leaves of eight for the fanout limit, and the SRAM clock pins hung on an earlier point of it afterwards
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.2
export PRE_CTS_TCL = $(FLOW_SETTINGS_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SETTINGS_DIR)/cts_post.tcl
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SRAM_CLOCK_ADVANCE ?= 0.5

# Repair after the tree, in the hook, once the port budgets follow it
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.1

# Fill without decap cells, which break the Metal1 rules
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Run settings
export NUM_CORES ?= 4
export SKIP_REPORT_METRICS = 1
