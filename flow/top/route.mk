include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the tile's layout for the merge, from the same routed database as its views
export TILE_GDS ?= $(TILE_VIEWS)/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)

# clock tree
# The tree builder puts the SRAMs, the tiles and the clock gates on its
# macro tree, which it balances by the tiles' internal latency, and the
# registers on a tree of their own. The SRAMs' clock pins are taken off the
# net before the tree is built and hung on the register tree after it, and
# each clock gate moves to the register tree's net that lines its registers
# up with the ungated ones.
export PRE_CTS_TCL = $(TOP_DIR)/cts_pre.tcl
export CTS_CLOCK_LAYER = M5

# Trials of the tree alone on one placement (build/cts_exp): larger buffers
# 100 um apart took the registers' median arrival at SS from 894 to 796 ps,
# and buffer sites not kept off the macros (legalized after) put the middle
# 80% of the registers within 76 ps instead of 98 and left 1,573 hold misses
# at FF before repair instead of 1,970, both with the tiles' clock pins off
# the net.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware \
  -distance_between_buffers 100 \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Repair waits for the tree, because the port budgets count from the
# registers' mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/cts_post.tcl
export TIMING_SDC = $(TOP_SDC)
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100

# global route, with the tiles on the parent's track phase
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/route_pre_global.tcl

# Setup repair at global route is left out. The worst paths (over 1 ns
# short) cross the center block twice in a cycle and no repair closes them,
# while a repair of the full set takes longer than the route itself.
export SKIP_INCREMENTAL_REPAIR = 1

# finishing
# M8 and M9 carry no resistance in the platform, which stops the final
# report's drop analysis
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/route_final_rc.tcl
