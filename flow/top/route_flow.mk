# Run from the repository's root, for example make -f flow/top/route_flow.mk seed cts grt route finish gds.
# The top continues from its own placement, copied by the seed target with
# the tile's views and routed layout, so that a new tile run cannot change a
# routed top underneath it. Every target starts from the database that the
# one before it saved.
FLOW_HOME ?= /opt/orfs/flow
PLACE_WORK ?= build/top
TILE_WORK ?= build/tile
TILE_VIEWS ?= views
ROUTE_WORK ?= build/top_route
NUM_CORES ?= 6
PLACE_RESULTS := $(PLACE_WORK)/results/asap7/ltm_top/base
TILE_RESULTS := $(TILE_WORK)/results/asap7/ltm_tile/base
RESULTS := $(ROUTE_WORK)/results/asap7/ltm_top/base
VIEWS := $(abspath $(ROUTE_WORK))/tile_views

# The platform sets DONT_USE_CELLS after the design's config, so it goes
# here: the clock gate is allowed, and DFFHQx4 is barred (no scan twin).
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/route.mk WORK_HOME=$(abspath $(ROUTE_WORK)) \
  NUM_CORES=$(NUM_CORES) TILE_VIEWS=$(VIEWS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*"

.PHONY: seed tile-layout cts grt timing-read route route-probe finish gds drc-fix eco eco-route vt-hold vt-trial rail-links band-rail-trial signoff flat ir-report checks clock-check handoff

# placement with its scan chain report, and the tile views
seed:
	mkdir -p $(RESULTS) $(VIEWS)
	cp -p $(PLACE_RESULTS)/1_* $(PLACE_RESULTS)/2_* $(PLACE_RESULTS)/3_* $(PLACE_RESULTS)/clock_period.txt $(RESULTS)/
	cp -rp $(PLACE_WORK)/objects $(ROUTE_WORK)/
	mkdir -p $(ROUTE_WORK)/reports/asap7/ltm_top/base
	cp -p $(PLACE_WORK)/reports/asap7/ltm_top/base/scan_chains.txt $(ROUTE_WORK)/reports/asap7/ltm_top/base/
	cp -p $(TILE_VIEWS)/ltm_tile.lef $(TILE_VIEWS)/ltm_tile_*.lib $(VIEWS)/

# the tile's routed layout, for the GDS merge, sign-off and flat timing;
# the tile's views in this folder must be those written from it (make
# tile-views compares them with the committed ones)
tile-layout:
	mkdir -p $(VIEWS)
	cp -p $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.v \
	  $(TILE_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.sdc $(VIEWS)/

cts:
	$(ORFS) do-cts

grt:
	$(ORFS) do-5_1_grt

# timing of one stage's database at both corners (timing_read.tcl), such
# as READ_STAGE=4_cts or 5_1_grt, with the full paths to the pins in
# READ_THROUGH; the report lands in the stage's logs
READ_STAGE ?= 5_1_grt
READ_THROUGH ?=
timing-read:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/timing_read.tcl RUN_LOG_NAME_STEM=timing_read_$(READ_STAGE) \
	  READ_STAGE=$(READ_STAGE) READ_THROUGH='$(READ_THROUGH)'

route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish:
	$(ORFS) do-finish

# The detailed router's iterations 0 to PROBE_LAST_ITERATION alone
# (-droute_end_iter), in a folder of its own, with no antenna repair after
# them: its log gives the time of each, and drc_map.tcl where the
# violations after the last lie.
PROBE_WORK ?= $(ROUTE_WORK)_probe
PROBE_LAST_ITERATION ?= 0
PROBE_RESULTS := $(PROBE_WORK)/results/asap7/ltm_top/base
PROBE_REPORTS := $(PROBE_WORK)/reports/asap7/ltm_top/base
route-probe:
	rm -rf $(PROBE_WORK)
	mkdir -p $(PROBE_RESULTS) $(PROBE_REPORTS)
	cp -p $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(PROBE_RESULTS)/
	cp -rp $(ROUTE_WORK)/objects $(ROUTE_WORK)/tile_views $(PROBE_WORK)/
	$(ORFS) WORK_HOME=$(abspath $(PROBE_WORK)) TILE_VIEWS=$(abspath $(PROBE_WORK))/tile_views \
	  DETAILED_ROUTE_END_ITERATION=$(PROBE_LAST_ITERATION) SKIP_ANTENNA_REPAIR_POST_DRT=1 do-5_2_route
	tclsh flow/top/drc_map.tcl $(PROBE_REPORTS)/5_route_drc.rpt 100 | tee $(PROBE_REPORTS)/drc_map.txt

# gds merge with the tile's layout
gds:
	$(ORFS) do-gds

# Routing ECO of the routed top (drc_fix.tcl) in a folder of its own: the
# nets that the router's final report names, and those of edge pins that
# move, routed again; then finish and GDS there.
FIX_WORK ?= $(ROUTE_WORK)_fix
drc-fix:
	rm -rf $(FIX_WORK)
	mkdir -p $(FIX_WORK)
	cp -rp $(ROUTE_WORK)/results $(ROUTE_WORK)/objects $(ROUTE_WORK)/reports $(ROUTE_WORK)/tile_views $(FIX_WORK)/
	rm -f $(FIX_WORK)/results/asap7/ltm_top/base/6_*
	$(ORFS) WORK_HOME=$(abspath $(FIX_WORK)) TILE_VIEWS=$(abspath $(FIX_WORK))/tile_views \
	  DRC_REPORT=$(abspath $(ROUTE_WORK))/reports/asap7/ltm_top/base/5_route_drc.rpt \
	  run RUN_SCRIPT=$(CURDIR)/flow/top/drc_fix.tcl RUN_LOG_NAME_STEM=5_4_drc_fix
	$(ORFS) WORK_HOME=$(abspath $(FIX_WORK)) TILE_VIEWS=$(abspath $(FIX_WORK))/tile_views do-finish do-gds

# Timing ECO of the routed top (eco.tcl) in a folder of its own, from
# ROUTE_WORK's routed database and the parasitics that sign-off extracted
# from its layout, with the nets of the router's final report routed again
# and the band's top VSS rail linked under the tiles; then finish and GDS
# there. Sign-off of the result:
# make -f flow/top/route_flow.mk signoff ROUTE_WORK=<ECO_WORK>.
ECO_WORK ?= $(ROUTE_WORK)_eco
ECO_SPEF_DIR ?= build/top_so_full/parasitics
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5
# ECO_TILE_VIEWS: a folder whose Liberty views of the tile replace the
# seeded ones (the views that the top was routed with came from placement
# estimates of the tile's wires)
ECO_TILE_VIEWS ?=
# ECO_RAIL_LINKS=0: no band rail links are drawn (a layout whose links
# link_clear.tcl has thinned, and whose drop sign-off has passed);
# ECO_DRC_NETS=0: the nets of the router's last report are not routed
# again (a layout whose report is from before such a clearing)
ECO_RAIL_LINKS ?= 1
ECO_DRC_NETS ?= 1
# ECO_SKEW_PINS: registers' clock pins that take ECO_SKEW_COUNT buffers of
# ECO_SKEW_CELL ahead of them (useful skew; see eco.tcl)
ECO_SKEW_PINS ?=
ECO_SKEW_CELL ?= BUFx2_ASAP7_75t_R
ECO_SKEW_COUNT ?= 1
# ECO_NEIGHBOURS=1: cells near an edited one, and runs of abutting cells
# that hold one, have their nets routed again too (see eco.tcl)
ECO_NEIGHBOURS ?= 0
# ECO_HOLD_SETUP_MARGIN: setup slack (ps) that hold repair keeps on the
# paths through its buffers; ECO_ROUTE_PINS: pins (INST/PIN, '?' for '$')
# whose cells' nets are routed again as well
ECO_HOLD_SETUP_MARGIN ?= 0
ECO_ROUTE_PINS ?=
# ECO_NO_ROUTE=1: the stage stops after writing 5_4_eco_unrouted.odb, with
# no finish; eco-route ECO_ROUTE_RESUME=1 routes and finishes it
ECO_NO_ROUTE ?= 0
# ECO_SIGNAL_LAYER, ECO_CLOCK_LAYER: layers whose values the estimates of
# edited nets take (empty: the platform's wire values)
ECO_SIGNAL_LAYER ?=
ECO_CLOCK_LAYER ?=
# ECO_REPAIR=0: named edits only; ECO_RESIZE: INST=MASTER; ECO_BUFFERS:
# PIN=CELL@F (see eco.tcl)
ECO_REPAIR ?= 1
ECO_RESIZE ?=
ECO_BUFFERS ?=
# the RVT views as well, which a layout after vt-hold holds
ECO_ORFS = $(ORFS) ASAP7_USE_VT="LVT SLVT RVT"
eco:
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK)
	cp -rp $(ROUTE_WORK)/results $(ROUTE_WORK)/objects $(ROUTE_WORK)/reports $(ROUTE_WORK)/tile_views $(ECO_WORK)/
	$(if $(ECO_TILE_VIEWS),cp -p $(ECO_TILE_VIEWS)/ltm_tile_ss.lib $(ECO_TILE_VIEWS)/ltm_tile_tt.lib \
	  $(ECO_TILE_VIEWS)/ltm_tile_ff.lib $(ECO_WORK)/tile_views/)
	rm -f $(ECO_WORK)/results/asap7/ltm_top/base/6_*
	$(ECO_ORFS) WORK_HOME=$(abspath $(ECO_WORK)) TILE_VIEWS=$(abspath $(ECO_WORK))/tile_views \
	  ECO_SPEF_SS=$(abspath $(ECO_SPEF_DIR))/SS.spef ECO_SPEF_FF=$(abspath $(ECO_SPEF_DIR))/FF.spef \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_DRC_REPORT=$(abspath $(ROUTE_WORK))/reports/asap7/ltm_top/base/5_route_drc.rpt \
	  ECO_RAIL_LINKS=$(ECO_RAIL_LINKS) ECO_DRC_NETS=$(ECO_DRC_NETS) \
	  ECO_SKEW_PINS='$(ECO_SKEW_PINS)' ECO_SKEW_CELL=$(ECO_SKEW_CELL) ECO_SKEW_COUNT=$(ECO_SKEW_COUNT) \
	  ECO_NEIGHBOURS=$(ECO_NEIGHBOURS) ECO_HOLD_SETUP_MARGIN=$(ECO_HOLD_SETUP_MARGIN) \
	  ECO_ROUTE_PINS='$(ECO_ROUTE_PINS)' ECO_NO_ROUTE=$(ECO_NO_ROUTE) \
	  ECO_SIGNAL_LAYER=$(ECO_SIGNAL_LAYER) ECO_CLOCK_LAYER=$(ECO_CLOCK_LAYER) \
	  ECO_REPAIR=$(ECO_REPAIR) ECO_RESIZE='$(ECO_RESIZE)' ECO_BUFFERS='$(ECO_BUFFERS)' \
	  run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(if $(filter 1,$(ECO_NO_ROUTE)),rm -f $(ECO_WORK)/results/asap7/ltm_top/base/5_route.odb,\
	  $(ECO_ORFS) WORK_HOME=$(abspath $(ECO_WORK)) TILE_VIEWS=$(abspath $(ECO_WORK))/tile_views do-finish do-gds)

# The ECO's routing again (eco_route.tcl), in ECO_WORK, after its router
# stopped with DRT-1231: from the database written before the router, with
# the named pins' nets unrouted as well; then finish and GDS. The stopped
# router's log is kept beside the new one. ECO_ROUTE_ALL=1 routes every
# signal net anew along its guides (see eco_route.tcl).
ECO_ROUTE_ALL ?= 0
# ECO_ROUTE_RESUME=1: the routing again with no pin named (a router stopped
# from outside, not by DRT-1231)
ECO_ROUTE_RESUME ?= 0
ECO_LOGS = $(ECO_WORK)/logs/asap7/ltm_top/base
eco-route:
	test -f $(ECO_WORK)/results/asap7/ltm_top/base/5_4_eco_unrouted.odb
	if [ -f $(ECO_LOGS)/5_4_eco_route.log ]; then \
	  mv $(ECO_LOGS)/5_4_eco_route.log $(ECO_LOGS)/5_4_eco_route_stopped.log; \
	  stopped=$(abspath $(ECO_LOGS))/5_4_eco_route_stopped.log; \
	else stopped=$(abspath $(ECO_LOGS))/5_4_eco.log; fi; \
	$(ECO_ORFS) WORK_HOME=$(abspath $(ECO_WORK)) TILE_VIEWS=$(abspath $(ECO_WORK))/tile_views \
	  ECO_STOP_LOGS=$$stopped ECO_ROUTE_ALL=$(ECO_ROUTE_ALL) ECO_ROUTE_RESUME=$(ECO_ROUTE_RESUME) \
	  run RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route
	$(ECO_ORFS) WORK_HOME=$(abspath $(ECO_WORK)) TILE_VIEWS=$(abspath $(ECO_WORK))/tile_views do-finish do-gds

# ECO of the routed top without routing, in a folder of its own, from
# ROUTE_WORK's 5_route.odb: the band rail's links that the router's final
# report shows signal wires shorted to are removed (link_clear.tcl), then
# hold is mended by threshold swaps alone (vt_hold.tcl) on the parasitics
# that sign-off extracted from ROUTE_WORK's layout; no signal wire
# changes. Then finish and GDS there, with the RVT cells' views added to
# the flow's. Sign-off of the result:
# make -f flow/top/route_flow.mk signoff ROUTE_WORK=<VT_WORK>.
VT_WORK ?= $(ROUTE_WORK)_vt
VT_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
VT_HOLD_MARGIN ?= 10
VT_SETUP_MARGIN ?= 10
VT_ROUNDS ?= 8
# VT_SWAPS: INST=MASTER swaps named by hand ('?' for '$'), ahead of the
# passes; VT_PASSES: the passes in order (see vt_hold.tcl)
VT_SWAPS ?=
VT_PASSES ?= slew setup hold
VT_ORFS = $(ORFS) WORK_HOME=$(abspath $(VT_WORK)) TILE_VIEWS=$(abspath $(VT_WORK))/tile_views \
  ASAP7_USE_VT="LVT SLVT RVT"
vt-hold:
	test -f $(VT_SPEF_DIR)/SS.spef && test -f $(VT_SPEF_DIR)/FF.spef
	rm -rf $(VT_WORK)
	mkdir -p $(VT_WORK)
	cp -rp $(ROUTE_WORK)/results $(ROUTE_WORK)/objects $(ROUTE_WORK)/reports $(ROUTE_WORK)/tile_views $(VT_WORK)/
	rm -f $(VT_WORK)/results/asap7/ltm_top/base/6_*
	$(VT_ORFS) LINK_DRC_REPORT=$(abspath $(ROUTE_WORK))/reports/asap7/ltm_top/base/5_route_drc.rpt \
	  run RUN_SCRIPT=$(CURDIR)/flow/top/link_clear.tcl RUN_LOG_NAME_STEM=5_4_link_clear
	$(VT_ORFS) VT_SPEF_SS=$(abspath $(VT_SPEF_DIR))/SS.spef VT_SPEF_FF=$(abspath $(VT_SPEF_DIR))/FF.spef \
	  VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_ROUNDS=$(VT_ROUNDS) \
	  VT_SWAPS='$(VT_SWAPS)' VT_PASSES='$(VT_PASSES)' \
	  VT_REPORT=$(abspath $(VT_WORK))/reports/asap7/ltm_top/base/vt_hold.txt \
	  run RUN_SCRIPT=$(CURDIR)/flow/top/vt_hold.tcl RUN_LOG_NAME_STEM=5_4_vt_hold
	$(VT_ORFS) do-finish do-gds

# Trials of named swaps (vt_trial.tcl) on ROUTE_WORK's 5_route.odb and
# sign-off's parasitics of it, one a line of VT_TRIALS; nothing is written
VT_TRIALS ?=
VT_TRIAL_ENDS ?=
vt-trial:
	test -f $(VT_SPEF_DIR)/SS.spef && test -f $(VT_SPEF_DIR)/FF.spef && test -f $(VT_TRIALS)
	$(ORFS) ASAP7_USE_VT="LVT SLVT RVT" VT_SPEF_SS=$(abspath $(VT_SPEF_DIR))/SS.spef \
	  VT_SPEF_FF=$(abspath $(VT_SPEF_DIR))/FF.spef VT_TRIALS=$(abspath $(VT_TRIALS)) VT_TRIAL_ENDS='$(VT_TRIAL_ENDS)' \
	  run RUN_SCRIPT=$(CURDIR)/flow/top/vt_trial.tcl RUN_LOG_NAME_STEM=5_4_vt_trial

# The band rail's links (rail_links.tcl) on a finished top that lacks them,
# in a folder of its own, then the GDS there; LINKS_TILE_VIEWS as
# ECO_TILE_VIEWS above.
LINKS_WORK ?= $(ROUTE_WORK)_links
LINKS_TILE_VIEWS ?=
rail-links:
	rm -rf $(LINKS_WORK)
	mkdir -p $(LINKS_WORK)
	cp -rp $(ROUTE_WORK)/results $(ROUTE_WORK)/objects $(ROUTE_WORK)/reports $(ROUTE_WORK)/tile_views $(LINKS_WORK)/
	$(if $(LINKS_TILE_VIEWS),cp -p $(LINKS_TILE_VIEWS)/ltm_tile_ss.lib $(LINKS_TILE_VIEWS)/ltm_tile_tt.lib \
	  $(LINKS_TILE_VIEWS)/ltm_tile_ff.lib $(LINKS_WORK)/tile_views/)
	rm -f $(LINKS_WORK)/results/asap7/ltm_top/base/6_final.gds
	$(ORFS) WORK_HOME=$(abspath $(LINKS_WORK)) TILE_VIEWS=$(abspath $(LINKS_WORK))/tile_views \
	  run RUN_SCRIPT=$(CURDIR)/flow/top/rail_links.tcl RUN_LOG_NAME_STEM=6_4_rail_links
	$(ORFS) WORK_HOME=$(abspath $(LINKS_WORK)) TILE_VIEWS=$(abspath $(LINKS_WORK))/tile_views do-gds

# band_rail.tcl's links on the top's floorplan (band_rail_trial.tcl): the
# pin check on the links as drawn, then the links drawn anew and checked
TRIAL_DB ?= $(PLACE_RESULTS)/2_floorplan.odb
TRIAL_LOG ?= $(PLACE_WORK)/reports/asap7/ltm_top/base/band_rail_trial.log
band-rail-trial:
	DB=$(TRIAL_DB) openroad -no_init -no_splash -exit flow/top/band_rail_trial.tcl > $(TRIAL_LOG) 2>&1
	grep -E "^links|FLW-008[035]" $(TRIAL_LOG)

# whole sign-off of the routed top, on this folder's databases
# (SIGNOFF_ARGS=--record renews runs/signoff.csv)
SIGNOFF_OUT ?= build/top_so_full
SIGNOFF_ARGS ?=
signoff:
	signoff run signoff/ltm_top.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) \
	  -D top=$(RESULTS) -D tile=$(VIEWS) -D tile_views=$(VIEWS)

# Flat timing of the tiles' inner edges, the routed top with every tile copy's
# routed netlist and parasitics, at both corners in both modes
FLAT_SCRIPT ?= flow/timing/flat.tcl
FLAT := $(abspath $(ROUTE_WORK))_flat
flat:
	mkdir -p $(FLAT)
	status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    FLOW_HOME=$(FLOW_HOME) CORNER=$$corner SDC=$(CURDIR)/constraints/ltm_top_$$mode.sdc \
	      TILE_NETLIST=$(VIEWS)/6_final.v TILE_SPEF=$(VIEWS)/6_final.spef \
	      TOP_NETLIST=$(abspath $(RESULTS))/6_final.v TOP_SPEF=$(abspath $(RESULTS))/6_final.spef \
	      REPORT=$(FLAT)/inner_edge_$${mode}_$$corner.txt \
	      sta -no_init -exit $(FLAT_SCRIPT) > $(FLAT)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	    tail -1 $(FLAT)/inner_edge_$${mode}_$$corner.txt; \
	  done; \
	done; \
	exit $$status

# drop at every tile and SRAM from signoff's IR results, against the top's share
IR_DIR ?= $(SIGNOFF_OUT)/ir
SUPPLY_V ?= 0.7
ir-report:
	mkdir -p $(abspath $(ROUTE_WORK))_ir
	IR_DIR=$(IR_DIR) SUPPLY_V=$(SUPPLY_V) LIMIT_PCT=1.8 \
	  REPORT=$(abspath $(ROUTE_WORK))_ir/drop_report.txt tclsh flow/ir/drop_report.tcl

# floorplan targets held on the routed top, then its clock insertion delay
# and skew (both run; the target fails if either does)
checks:
	status=0; \
	DATABASE=$(RESULTS)/6_final.odb openroad -no_init -no_splash -exit flow/checks/top_floorplan.tcl || status=1; \
	$(MAKE) --no-print-directory -f flow/top/route_flow.mk clock-check ROUTE_WORK=$(ROUTE_WORK) || status=1; \
	exit $$status

# clock insertion delay and skew (top_clocks.tcl) of CLOCK_STAGE, on its own
# SPEF or CLOCK_SPEF; the report lands in the stage's logs
CLOCK_STAGE ?= 6_final
CLOCK_SPEF ?=
TILE_LATENCY_LIB ?=
# (with the RVT views, which layouts after vt-hold or an ECO hold)
clock-check:
	$(ORFS) ASAP7_USE_VT="LVT SLVT RVT" run RUN_SCRIPT=$(CURDIR)/flow/checks/top_clocks.tcl RUN_LOG_NAME_STEM=clock_check_$(CLOCK_STAGE) \
	  CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_SPEF='$(CLOCK_SPEF)' TILE_LATENCY_LIB='$(TILE_LATENCY_LIB)'

# hand-off views of ROUTE_WORK: GDS, abstract, Liberty a corner a session,
# netlist, SPEF, and each mode's SDC with its budgets' reference registers
# named (flow/handoff/sdc.sh); the RVT views as well, which a layout after
# vt-hold or an ECO holds
HANDOFF ?= build/handoff/ltm_top
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_LIB = $(ORFS) ASAP7_USE_VT="LVT SLVT RVT" run RUN_SCRIPT=$(CURDIR)/flow/abstract/write_lib.tcl \
  TILE_ODB=$(abspath $(RESULTS))/6_final.odb TILE_SPEF=$(abspath $(RESULTS))/6_final.spef \
  MODEL_SDC=$(abspath $(HANDOFF))/model.sdc
handoff:
	test -f $(RESULTS)/6_final.odb
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/ltm_top.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/ltm_top.v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/ltm_top.spef
	FLOW_HOME=$(FLOW_HOME) MACRO_LIBS_SS="$(NLDM)/fakeram_256x64.lib $(VIEWS)/ltm_tile_ss.lib" \
	  MACRO_LIBS_TT="$(NLDM)/fakeram_256x64.lib $(VIEWS)/ltm_tile_tt.lib" \
	  MACRO_LIBS_FF="$(NLDM)/fakeram_256x64.lib $(VIEWS)/ltm_tile_ff.lib" \
	  flow/handoff/sdc.sh ltm_top $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(HANDOFF)
	TILE_ODB=$(abspath $(RESULTS))/6_final.odb LEF_OUT=$(abspath $(HANDOFF))/ltm_top.lef SUPPLY_LAYER=M9 \
	  openroad -no_init -no_splash -exit flow/abstract/write_lef.tcl
	printf 'create_clock -name clk_core -period 888 [get_ports clk_core]\ncreate_clock -name clk_apb -period 5000 [get_ports clk_apb]\n' \
	  > $(HANDOFF)/model.sdc
	$(HANDOFF_LIB) RUN_LOG_NAME_STEM=handoff_ss LIB_NAME=ltm_top_ss \
	  LIB_OUT=$(abspath $(HANDOFF))/ltm_top_ss.lib CORNER_LIBS='$$(WC_LIB_FILES)'
	$(HANDOFF_LIB) RUN_LOG_NAME_STEM=handoff_tt LIB_NAME=ltm_top_tt \
	  LIB_OUT=$(abspath $(HANDOFF))/ltm_top_tt.lib CORNER_LIBS='$$(TC_NLDM_LIB_FILES) $$(TILE_VIEWS)/ltm_tile_tt.lib $$(SRAM_LIB)'
	$(HANDOFF_LIB) RUN_LOG_NAME_STEM=handoff_ff LIB_NAME=ltm_top_ff \
	  LIB_OUT=$(abspath $(HANDOFF))/ltm_top_ff.lib CORNER_LIBS='$$(BC_LIB_FILES)'
