# Calibrator top flow settings

export PROJECT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(PROJECT_FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TAP_SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
CHANNEL_VIEWS = $(PROJECT_DIR)/build/flow/chan_cal

export DESIGN_NAME = batur_cal
export DESIGN_NICKNAME = batur_cal
export PLATFORM = ihp-sg13g2

# Sources and constraints
# The partition enters as its placed abstract, never as RTL.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/batur_pkg.sv $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/batur_cal_func.sdc

# Libraries and corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(TAP_SRAM)_slow_1p08V_125C.lib \
                        $(CHANNEL_VIEWS)/chan_cal_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(TAP_SRAM)_fast_1p32V_m55C.lib \
                        $(CHANNEL_VIEWS)/chan_cal_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(TAP_SRAM)_typ_1p20V_25C.lib \
                       $(CHANNEL_VIEWS)/chan_cal_typ.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(TAP_SRAM)_slow_1p08V_125C.lib $(CHANNEL_VIEWS)/chan_cal_slow.lib
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(TAP_SRAM).lef $(CHANNEL_VIEWS)/chan_cal.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(TAP_SRAM).gds $(CHANNEL_VIEWS)/6_final.gds

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1

# Floorplan
# From the south: u_chan0, a 40 um channel, u_chan1, the band, u_chan2, a
# 40 um channel and u_chan3, with 40 um channels west and east for the port
# buffers and 11 to 14 um margins south and north.
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/lib/scan_swap.tcl
# Outline frozen with the RTL: 1887.085 x 2816.10 um, from the partition's
# 1807.405 um width, 39.84 um side channels (83 placement sites), 40 um plain
# channels at most, the 290 um band and 11.34 um margins south and north,
# rounded up to whole rows of 3.78 um. The floorplan check fails if the die
# differs.
export DIE_AREA = 0 0 1887.085 2816.10
# The core stands 2.4 um inside the west and east edges and one row inside
# the south and north edges, as in the partition, so that the cells of the
# outer rows and the supply vias on their rails end inside the die: with
# the core on the die's edge, fill cells reached 0.24 um and the rail vias
# 0.63 um past it. The sites keep their grid, so the partitions and the
# tap stores keep their places.
export CORE_AREA = 2.4 3.78 1884.685 2812.32
export MAKE_TRACKS = $(PROJECT_FLOW_DIR)/lib/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_FLOW_DIR)/lib/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW_DIR)/batur_cal/floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(PROJECT_FLOW_DIR)/batur_cal/pdn.tcl
export POST_PDN_TCL = $(PROJECT_FLOW_DIR)/batur_cal/post_pdn.tcl

# Placement
# Timing-driven global placement: one placed run with it on gave +0.741 ns
# slow-corner setup after detailed placement against -1.679 ns with it off,
# in 112 s against 234 s.
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/batur_cal/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW_DIR)/lib/post_detail_place.tcl
