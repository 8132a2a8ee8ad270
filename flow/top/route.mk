include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the tile's layout for the merge, from the same routed database as its views
export TILE_GDS ?= $(TILE_VIEWS)/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)

# clock tree
# A binary trunk along the strip, built by script, with 16 leaves reached
# through the same wires and buffers; below each leaf, branches (a tile,
# a clock gate, the ungated registers behind a head buffer, an SRAM) on a
# delay line that balances them at the slow corner (cts_trunk.tcl,
# cts_balance.tcl). The tree builder builds only below the branch heads.
# The SRAMs' clock pins are off the net until the branches are balanced.
export PRE_CTS_TCL = $(TOP_DIR)/cts_pre.tcl
export CTS_CLOCK_LAYER = M5

# The tree builder's settings below the branch heads come from trials of
# the builder's own tree of the whole strip on one placement (build/cts_exp):
# larger buffers 100 um apart, placed without keeping off the macros and
# legalized after. The trunk script adds -clk_nets with the branch heads'
# nets, the clock gates' outputs and clk_apb.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware \
  -distance_between_buffers 100 \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Repair waits for the tree, because the port budgets count from the
# registers' mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/cts_post.tcl
export TIMING_SDC = $(TOP_SDC)
export HOLD_SLACK_MARGIN = 15
# Useful skew: a clock gate whose enable or inputs miss setup is hung up to
# this many line stages later, where the paths that its registers launch
# keep this margin (ps)
export CTS_SKEW_STAGES ?= 8
export CTS_SKEW_MARGIN ?= 60
export TNS_END_PERCENT = 100

# global route, with the tiles on the parent's track phase
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/route_pre_global.tcl

# On the first global route of the strip the long nets lay on M2 and M3 and
# the clock's on M4 with detours: the route's parasitics gave WNS -336 ps,
# TNS -34.2 ns and hold -84 ps where the tree stage had read -58, -0.34 ns
# and +10. Layers chosen by resistance, and the clock from M5 up, gave
# -65 ps, -3.9 ns and +7.6 ps on the same tree.
export ENABLE_RESISTANCE_AWARE = 1
export MIN_CLK_ROUTING_LAYER = M5

# A balance of the branches again on the route's parasitics, then repair
# (route_post_global.tcl), was tried with GRT_BALANCE=1 and is off: its
# rounds did not settle (worst error 90, 55, 50, 50 ps), the slack after it
# was worse than before it, and its repair stopped with EST-0104.
ifeq ($(GRT_BALANCE),1)
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/route_post_global.tcl
export GRT_BALANCE_ROUNDS ?= 4
export GRT_REPAIR ?= 1
endif

# repair of slew, load, setup and hold on the global route's parasitics
export SKIP_INCREMENTAL_REPAIR = 0

# Margins of that repair alone (route_pre_global.tcl sets them for the
# stage). On the layout of build/top_grt4 the repair ended at setup -7.3 ps
# and hold +15.0 ps on the route's parasitics, while sign-off on the
# detailed route's extraction read setup -90.7 ps at SS (the capture
# branch 111 ps earlier than the launch branch), hold -7.9 ps at FF and 72
# pins over the 320 ps slew limit (run record "Top sign-off"): the detailed
# route reads 83 ps later on setup and 23 ps earlier on hold than the
# global route did. The setup margin covers most of the setup gap; what
# is left goes to the timing ECO on sign-off's parasitics, with the hold
# gap. A hold margin of 40 ps was tried (build/top_route, flow d9bad85):
# 12,631 endpoints lay under it and the repair worked about 20 of them a
# minute on the route's parasitics, so it was stopped; the hold margin
# stays the tree stage's 15 ps, as in build/top_grt4.
export GRT_SETUP_SLACK_MARGIN ?= 60
export GRT_HOLD_SLACK_MARGIN ?= 15
export GRT_SLEW_MARGIN ?= 20
export GRT_CAP_MARGIN ?= 20

# Global-route capacity held back by layer, as pairs of layer and share
# (route_pre_global.tcl); empty, the platform's 0.25 on every layer stands.
export GRT_LAYER_ADJUSTMENTS ?=

# detailed route: edge pins moved off the grid's shapes first
export PRE_DETAIL_ROUTE_TCL = $(TOP_DIR)/edge_pins.tcl

# finishing
# M8 and M9 carry no resistance in the platform, which stops the final
# report's drop analysis
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/route_final_rc.tcl
