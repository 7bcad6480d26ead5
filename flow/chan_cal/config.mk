# Channel partition flow settings

export PROJECT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(PROJECT_FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BIN_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist

export DESIGN_NAME = chan_cal
export DESIGN_NICKNAME = chan_cal
export PLATFORM = ihp-sg13g2

# Sources and constraints
CHAN_CAL_SOURCES ?= $(PROJECT_DIR)/rtl/batur_pkg.sv $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) \
                    $(sort $(wildcard $(PROJECT_DIR)/rtl/chan/*.sv))
export VERILOG_FILES = $(CHAN_CAL_SOURCES)
export SDC_FILE = $(PROJECT_DIR)/constraints/chan_cal_func.sdc

# Libraries and corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(BIN_SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(BIN_SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(BIN_SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(BIN_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BIN_SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BIN_SRAM).gds

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1

# Floorplan
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/lib/scan_swap.tcl
# Outline frozen with the RTL: 1807.405 x 605.075 um, which gave 53.2%
# utilization at global placement. The core lies on the site grid, one row
# inside the die south and north and about 2 um inside it west and east; the
# floorplan check fails if the die differs.
export DIE_AREA = 0 0 1807.405 605.075
export CORE_AREA = 2.4 3.78 1805.28 601.02
export MAKE_TRACKS = $(PROJECT_FLOW_DIR)/lib/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_FLOW_DIR)/lib/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW_DIR)/chan_cal/floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(PROJECT_FLOW_DIR)/chan_cal/tapcell.tcl
export PDN_TCL = $(PROJECT_FLOW_DIR)/chan_cal/pdn.tcl
export POST_PDN_TCL = $(PROJECT_FLOW_DIR)/lib/check_grid.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW_DIR)/lib/post_detail_place.tcl

# Placement
# Timing-driven global placement: one placed run with it on (flop swap and
# chain stitching unchanged) gave +0.568 ns slow-corner setup after detailed
# placement against +0.276 ns with it off, in 112 s against 61 s.
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/lib/post_global_place.tcl
