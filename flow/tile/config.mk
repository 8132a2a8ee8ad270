# Run from the repository's root. The platform sets DONT_USE_CELLS after this
# file, so it goes on make's command line, with DFFHQx4 barred because it has
# no scan twin: DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*"
export PLATFORM = asap7
export DESIGN_NAME = ltm_tile
export DESIGN_NICKNAME = ltm_tile
export WORK_HOME ?= build/tile

export VERILOG_FILES = $(addprefix rtl/,ltm_pkg.sv ltm_tile.sv ltm_sweep_gen.sv \
  ltm_rx_lane.sv ltm_aligner.sv ltm_checker.sv ltm_eye_counter.sv \
  ltm_dwell_seq.sv ltm_result_stream.sv ltm_settings.sv ltm_clock_gate.sv)
export SDC_FILE = constraints/ltm_tile_flow.sdc

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/common/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SCAN_ENABLE_PORT = scan_en
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L

# timing corners for repair
export CORNERS = wc bc
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
export TILE_UTILIZATION = 58
export PRE_FLOORPLAN_TCL = flow/tile/outline.tcl
export FOOTPRINT_TCL = flow/tile/pins.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export PDN_TCL = flow/tile/pdn.tcl

# routing layers: signals up to M5, M6 for supply only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.64

# scan chains: clock port, first chain, number of chains
export SCAN_CHAINS = clk_core 0 4
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/common/place_repair.tcl

# clock tree; repair waits for the tree, because the port budgets count from it
export SKIP_CTS_REPAIR_TIMING = 1
# the stock list builds the tree of BUFx24, whose stacked pairs set the drop
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
export POST_CTS_TCL = flow/common/cts_repair.tcl
export TIMING_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15
