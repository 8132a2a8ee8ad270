export DESIGN_NAME = ltm_top
export DESIGN_NICKNAME = ltm_top
export PLATFORM = asap7

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)

# hardened tile and SRAM views, the tile's as committed (views/README.md)
export TILE_VIEWS ?= $(PROJECT_DIR)/views
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(TILE_VIEWS)/ltm_tile.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/ltm_tile_ss.lib $(SRAM_LIB)

# synthesis
# the tile and the SRAM are read as Liberty cells and left as black boxes,
# so the tile's own module is left out
export TOP_RTL ?= $(filter-out %/ltm_tile.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/common/synth.tcl
export SDC_FILE = $(PROJECT_DIR)/constraints/ltm_top_flow.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SCAN_ENABLE_PORT = scan_en
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L

# timing corners for repair, with the macros' views in both
export CORNERS = wc bc
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/ltm_tile_ss.lib $(SRAM_LIB)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/ltm_tile_ff.lib $(SRAM_LIB)

# floorplan: the strip's size follows from the tile outline
export FE_BAND_HEIGHT = 2.0
export TILE_ROW_GAP = 0.054
export TILE_CHANNEL = 5.0
export CORRIDOR_HEIGHT = 6.0
export STRIP_ASPECT = 28
export SRAM_PAIR_CHANNEL = 20.0
export CENTER_GAP = 150.0
export SRAM_HALO = 1.5
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
export BUMP_PITCH = 50.0
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/die.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export TAPCELL_TCL = $(TOP_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/pdn_post.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/floorplan_post.tcl

# the later steps unset SDC_FILE
export TOP_SDC = $(SDC_FILE)

# routing layers: parent signals up to M7, M8 and M9 for supply only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement, with the parent's own chains 32 to 35 on the core clock and 36
# on the APB clock
export PLACE_DENSITY ?= 0.55
export SKIP_REPORT_METRICS = 1
export BUFFER_PORTS_ARGS = -buffer_cell $(PORT_BUFFER_CELL)
export SCAN_CHAINS = clk_core 32 4 clk_apb 36 1
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/place_repair.tcl

# Timing-driven placement keeps the center block's logic together and puts
# the corridor registers between it and the tiles. Its rebuffering stops on
# the scan_en net (RSZ-2008), so the hooks hold that net out of it.
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_place_pre.tcl

# The placer's routability estimate spreads each net over its bounding box,
# including the tiles, whose M1 to M5 are blocked, so its overflow stayed near
# 10% through every round. Congestion is judged by global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0

# The worst paths cross the center block twice in one cycle (the map read
# data, and broadcasts from its middle), which no repair at this stage can
# close. Repair after legalization keeps to the worst 5% of the failing
# endpoints, because the full set of over 2,000 ran 1,270 iterations without
# moving the worst slack.
export TNS_END_PERCENT = 5

# early IR: bump pads on the M9 mesh, typical supply, estimated tile power
export BUMP_PAD = 20.0
export IR_DIR = $(WORK_HOME)/ir
export IR_VOLTAGE = $(TC_VOLTAGE)
