# Run from the repository's root. Every result goes under build/.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME

.PHONY: all bench xprop scan-tile mutants mutants-top mutants-tile coverage ci ci-flow \
  tile-gp tile-place tile tile-views tile-checks scan-top \
  top-synth top-place top top-route top-eco handoff early early-tile early-top signoff clean

all: tile tile-views top

# tile flow
# The platform sets DONT_USE_CELLS after the design's config, so it goes on
# the command line. DFFHQx4 is barred because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
TILE_WORK := build/tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/ltm_tile/base
TILE_LOGS := $(TILE_WORK)/logs/asap7/ltm_tile/base
TILE_ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/tile/config.mk FLOW_VARIANT=base WORK_HOME=$(TILE_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

TILE_RTL := $(addprefix rtl/,ltm_pkg.sv ltm_tile.sv ltm_sweep_gen.sv \
  ltm_rx_lane.sv ltm_aligner.sv ltm_checker.sv ltm_eye_counter.sv \
  ltm_dwell_seq.sv ltm_result_stream.sv ltm_settings.sv ltm_clock_gate.sv)
TILE_SYNTH_INPUTS := $(TILE_RTL) flow/tile/config.mk flow/common/synth.tcl constraints/ltm_tile_flow.sdc
TILE_FLOORPLAN_INPUTS := flow/tile/outline.tcl flow/tile/pins.tcl flow/tile/pdn.tcl \
  flow/common/scan_swap.tcl flow/common/scan_cells.tcl
TILE_PLACE_INPUTS := flow/common/scan_stitch.tcl flow/common/place_repair.tcl
TILE_LATER_INPUTS := $(filter-out $(TILE_SYNTH_INPUTS) $(TILE_FLOORPLAN_INPUTS) $(TILE_PLACE_INPUTS) \
  flow/common/freshen.tcl,$(wildcard flow/tile/*.tcl flow/tile/*.sdc flow/common/*.tcl))

# Results are kept when the content of their inputs is unchanged, whatever
# the files' dates (flow/common/freshen.tcl).
TILE_STAGES := \
  synth "$(TILE_SYNTH_INPUTS)" "$(TILE_RESULTS)/1_*" \
  floorplan "$(TILE_FLOORPLAN_INPUTS)" "$(TILE_RESULTS)/2_*" \
  place "$(TILE_PLACE_INPUTS)" "$(TILE_RESULTS)/3_*" \
  later "$(TILE_LATER_INPUTS)" "$(TILE_RESULTS)/4_* $(TILE_RESULTS)/5_* $(TILE_RESULTS)/6_*"
TILE_FRESHEN = tclsh flow/common/freshen.tcl $(1) $(TILE_WORK)/stamps $(TILE_STAGES)

# through global placement, as CI runs it, with the flow's checks and the
# floorplan and scan targets on the global placement (the chains are
# stitched at its end)
tile-gp:
	$(call TILE_FRESHEN,check)
	$(TILE_ORFS) $(TILE_RESULTS)/3_3_place_gp.odb
	$(call TILE_FRESHEN,record)
	$(TILE_ORFS) run RUN_SCRIPT=flow/checks/placed_flow.tcl RUN_LOG_NAME_STEM=placed_flow_check \
	  DATABASE=$(TILE_RESULTS)/3_3_place_gp.odb SDC=$(TILE_RESULTS)/2_floorplan.sdc
	! grep -n "WARNING STA" $(TILE_LOGS)/placed_flow_check.log
	DATABASE=$(TILE_RESULTS)/3_3_place_gp.odb openroad -no_init -no_splash -exit flow/checks/tile_floorplan.tcl \
	  | tee $(TILE_LOGS)/floorplan_check_gp.log

tile-place:
	$(call TILE_FRESHEN,check)
	$(TILE_ORFS) place
	$(call TILE_FRESHEN,record)

tile:
	$(call TILE_FRESHEN,check)
	$(TILE_ORFS) finish
	$(call TILE_FRESHEN,record)

# floorplan and scan targets of the placed tile, then of the routed one
# (its wire layers; utilization is judged before the tree)
tile-checks:
	DATABASE=$(TILE_RESULTS)/3_place.odb openroad -no_init -no_splash -exit flow/checks/tile_floorplan.tcl
	DATABASE=$(TILE_RESULTS)/6_final.odb openroad -no_init -no_splash -exit flow/checks/tile_floorplan.tcl

# function: the bench at both levels (the tile is tested where it stands)
bench:
	signoff run signoff/ltm_top.toml --only lock,design,bench --out build/signoff_bench_top
	signoff run signoff/ltm_tile.toml --only lock,design,bench --out build/signoff_bench_tile

# four-state run: no output is unknown after reset (Icarus)
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
xprop:
	mkdir -p build/xprop
	iverilog -g2012 -o build/xprop/xprop.vvp -s ltm_xprop_tb tests/xprop/cell_models.v \
	  $(RTL_FILES) tests/xprop/ltm_xprop_tb.sv 2>&1 | { grep -v "sorry: constant selects" || true; }
	vvp -n build/xprop/xprop.vvp | tee build/xprop/xprop.log
	tail -2 build/xprop/xprop.log | grep -q "^XPROP PASS"

# scan flush through every chain of a level's netlist (Icarus)
SCAN_ODB ?= $(TILE_RESULTS)/6_final.odb
SCAN_REPORT ?= $(TILE_WORK)/reports/asap7/ltm_tile/base/scan_chains.txt
build/scan/cell_models.v: tests/scan/cell_models.tcl
	mkdir -p build/scan
	MODELS_OUT=$@ yosys -q -c tests/scan/cell_models.tcl

scan-tile: build/scan/cell_models.v
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=build/scan/ltm_tile.v \
	  openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl
	test "$$(grep -c '^ *SDFH' build/scan/ltm_tile.v)" -eq "$$(wc -l < $(SCAN_REPORT))" || \
	  { echo "SCAN FAIL the netlist's scan flops and the stitch report differ"; exit 1; }
	iverilog -g2012 -o build/scan/ltm_tile.vvp -s scan_flush_tb build/scan/cell_models.v \
	  tests/scan/clock_gates.v build/scan/ltm_tile.v tests/scan/scan_flush_tb.sv
	vvp -n build/scan/ltm_tile.vvp +chains=$(SCAN_REPORT) | tee build/scan/ltm_tile.log
	tail -2 build/scan/ltm_tile.log | grep -q "^SCAN PASS"

# The top's flush runs its netlist with the tile's: chains 0 to 31 pass
# through the tiles (tile t's chain k is the top's chain 4t+k), 32 to 36 are
# the parent's own.
TOP_SCAN_WORK ?= build/top_route
TOP_SCAN_ODB ?= $(TOP_SCAN_WORK)/results/asap7/ltm_top/base/6_final.odb
TOP_SCAN_REPORT ?= $(TOP_SCAN_WORK)/reports/asap7/ltm_top/base/scan_chains.txt
TOP_SCAN_TILE_ODB ?= $(TOP_SCAN_WORK)/tile_views/6_final.odb
TOP_SCAN_TILE_REPORT ?= $(SCAN_REPORT)
scan-top: build/scan/cell_models.v
	SCAN_ODB=$(TOP_SCAN_TILE_ODB) SCAN_NETLIST=build/scan/ltm_top_tile.v \
	  openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl
	SCAN_ODB=$(TOP_SCAN_ODB) SCAN_NETLIST=build/scan/ltm_top.v \
	  openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl
	awk '{ for (t = 0; t < 8; t++) print 4 * t + $$1, $$2, "u_tile_" t "/" $$3 }' $(TOP_SCAN_TILE_REPORT) \
	  > build/scan/ltm_top_chains.txt
	cat $(TOP_SCAN_REPORT) >> build/scan/ltm_top_chains.txt
	iverilog -g2012 -DLEVEL_TOP -o build/scan/ltm_top.vvp -s scan_flush_tb build/scan/cell_models.v \
	  tests/scan/clock_gates.v tests/scan/fakeram.v build/scan/ltm_top_tile.v build/scan/ltm_top.v \
	  tests/scan/scan_flush_tb.sv
	vvp -n build/scan/ltm_top.vvp +chains=build/scan/ltm_top_chains.txt | tee build/scan/ltm_top.log
	tail -2 build/scan/ltm_top.log | grep -q "^SCAN PASS"

coverage:
	signoff run -j 3 signoff/ltm_top.toml --only coverage --out build/signoff_coverage_top

MUTANT_CORES ?= 5
mutants: mutants-top mutants-tile

mutants-top:
	signoff run -j $(MUTANT_CORES) signoff/ltm_top.toml --only mutants --out build/signoff_mutants_top

mutants-tile:
	signoff run -j $(MUTANT_CORES) signoff/ltm_tile.toml --only mutants --out build/signoff_mutants_tile

# top flow (flow/top/top.mk), from the tile's views as committed in views/
TOP_MK := $(MAKE) -j1 --no-print-directory -f flow/top/top.mk
TOP_RESULTS := build/top/results/asap7/ltm_top/base
TOP_ROUTE_RESULTS := build/top_route/results/asap7/ltm_top/base

# The top's stages with the files that each reads, as for the tile: a stage
# whose inputs changed in content is redone with every stage after it, and
# the routing steps below run where their results are missing.
TOP_SYNTH_INPUTS := $(filter-out rtl/ltm_tile.sv,$(sort $(wildcard rtl/*.sv))) \
  flow/top/config.mk flow/top/top.mk flow/common/synth.tcl constraints/ltm_top_flow.sdc \
  $(addprefix views/,ltm_tile.lef ltm_tile_ss.lib ltm_tile_tt.lib ltm_tile_ff.lib)
TOP_FLOORPLAN_INPUTS := $(addprefix flow/top/,die.tcl strip.tcl pins.tcl macros.tcl tapcell.tcl \
  pdn.tcl pdn_post.tcl band_rail.tcl floorplan_post.tcl) flow/common/scan_swap.tcl flow/common/scan_cells.tcl
TOP_PLACE_INPUTS := flow/top/global_place_pre.tcl flow/top/global_place_post.tcl flow/top/place_report.tcl \
  flow/common/scan_stitch.tcl flow/common/place_repair.tcl
TOP_CTS_INPUTS := $(addprefix flow/top/,route.mk route_flow.mk cts_pre.tcl cts_trunk.tcl cts_post.tcl cts_balance.tcl)
TOP_GRT_INPUTS := $(addprefix flow/top/,route_pre_global.tcl m4_tracks.tcl route_post_global.tcl grt_balance.tcl)
TOP_ROUTE_INPUTS := flow/top/edge_pins.tcl flow/top/route_final_rc.tcl
TOP_ECO_INPUTS := $(addprefix flow/top/,eco_chain.mk eco.tcl eco_guard.tcl eco_access.tcl eco_route.tcl drc_nets.tcl \
  band_rail.tcl vt_hold.tcl link_clear.tcl)
TOP_ECO_WORKS := build/top_route_vt build/top_route_vt_eco4 build/top_route_eco5 build/top_route_eco5_vt \
  build/top_route_eco5_vt2 build/top_route_eco5_vt3
TOP_STAGES := \
  top_synth "$(TOP_SYNTH_INPUTS)" "$(TOP_RESULTS)/1_*" \
  top_floorplan "$(TOP_FLOORPLAN_INPUTS)" "$(TOP_RESULTS)/2_*" \
  top_place "$(TOP_PLACE_INPUTS)" "$(TOP_RESULTS)/3_* $(TOP_ROUTE_RESULTS)/1_* $(TOP_ROUTE_RESULTS)/2_* $(TOP_ROUTE_RESULTS)/3_*" \
  top_cts "$(TOP_CTS_INPUTS)" "$(TOP_ROUTE_RESULTS)/4_*" \
  top_grt "$(TOP_GRT_INPUTS)" "$(TOP_ROUTE_RESULTS)/5_1_*" \
  top_route "$(TOP_ROUTE_INPUTS)" "$(TOP_ROUTE_RESULTS)/5_2_* $(TOP_ROUTE_RESULTS)/5_3_* $(TOP_ROUTE_RESULTS)/5_route* $(TOP_ROUTE_RESULTS)/6_*" \
  top_eco "$(TOP_ECO_INPUTS)" "$(TOP_ECO_WORKS) build/signoff/parasitics_*"
TOP_FRESHEN = tclsh flow/common/freshen.tcl $(1) build/top/stamps $(TOP_STAGES)

# The tile's views again from the routed tile, one corner a session, the
# corners side by side; they must equal the committed ones (views/README.md).
VIEW_FILES := ltm_tile.lef ltm_tile_ss.lib ltm_tile_tt.lib ltm_tile_ff.lib
tile-views:
	$(MAKE) -j3 --no-print-directory -f flow/top/top.mk views TILE_ODB=$(TILE_RESULTS)/6_final.odb \
	  TILE_SPEF=$(TILE_RESULTS)/6_final.spef TILE_VIEWS=build/tile_views
	status=0; \
	for view in $(VIEW_FILES); do \
	  cmp -s build/tile_views/$$view views/$$view || { echo "tile view $$view differs from views/$$view"; status=1; }; \
	done; \
	exit $$status

top-synth:
	$(TOP_MK) synth

top-place:
	$(call TOP_FRESHEN,check)
	$(TOP_MK) place
	$(TOP_MK) report
	$(call TOP_FRESHEN,record)

# the top from placement to GDS (flow/top/route_flow.mk)
ROUTE_MK := $(MAKE) -j1 --no-print-directory -f flow/top/route_flow.mk

# The tree stage runs on 6 threads, routing on ROUTE_CORES: detailed
# routing repeats exactly only at the same thread count.
ROUTE_CORES ?= 14
top:
	$(MAKE) --no-print-directory top-place
	$(MAKE) --no-print-directory top-route
	$(ROUTE_MK) tile-layout gds

# placement to the final report; needs the committed tile views only
top-route:
	$(call TOP_FRESHEN,check)
	test -f $(TOP_ROUTE_RESULTS)/4_cts.odb || $(ROUTE_MK) seed cts NUM_CORES=6
	test -f $(TOP_ROUTE_RESULTS)/5_1_grt.odb || $(ROUTE_MK) grt NUM_CORES=$(ROUTE_CORES)
	test -f $(TOP_ROUTE_RESULTS)/5_route.odb || $(ROUTE_MK) route NUM_CORES=$(ROUTE_CORES)
	test -f $(TOP_ROUTE_RESULTS)/6_final.odb || $(ROUTE_MK) finish NUM_CORES=$(ROUTE_CORES)
	$(call TOP_FRESHEN,record)

# the timing ECOs from the routed top to the layout of record
# (flow/top/eco_chain.mk), which sign-off and the scripts below judge
TOP_FINAL := build/top_route_eco5_vt3
top-eco:
	$(call TOP_FRESHEN,check)
	$(MAKE) -j1 --no-print-directory -f flow/top/eco_chain.mk chain
	$(call TOP_FRESHEN,record)

# hand-off views of both levels: the tile's from its routed layout and the
# committed views, the top's from the layout of record (route_flow.mk);
# an SDC for each mode and corner names that corner's reference registers
# for its budgets, so it stands without sign-off's helper, and must time
# the layout at its corner as the original does (flow/handoff/sdc.sh)
TILE_HANDOFF := build/handoff/ltm_tile
handoff:
	test -f $(TILE_RESULTS)/6_final.odb
	rm -rf $(TILE_HANDOFF)
	mkdir -p $(TILE_HANDOFF)
	cp $(TILE_RESULTS)/6_final.gds $(TILE_HANDOFF)/ltm_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(TILE_HANDOFF)/ltm_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(TILE_HANDOFF)/ltm_tile.spef
	cp $(addprefix views/,$(VIEW_FILES)) $(TILE_HANDOFF)/
	flow/handoff/sdc.sh ltm_tile $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_HANDOFF)
	$(ROUTE_MK) handoff ROUTE_WORK=$(TOP_FINAL)

# every level from a clean checkout to GDS, then sign-off and the project's
# own scripts; a failing step does not stop the ones after it, and the
# target fails at the end if any did. The tile, its views, its sign-off and
# its own scripts run beside the top's placement and routing, which start
# from the committed views; the top's GDS merge and sign-off wait for them
# (the top's levels check reads the tile's run).
signoff:
	mkdir -p build; failed=0; \
	{ status=0; \
	  { $(MAKE) tile && $(MAKE) tile-views; } || status=1; \
	  signoff run signoff/ltm_tile.toml -j 4 --out build/signoff/ltm_tile || status=1; \
	  $(MAKE) xprop || status=1; \
	  $(MAKE) scan-tile || status=1; \
	  $(MAKE) tile-checks || status=1; \
	  exit $$status; } > build/signoff_tile_flow.log 2>&1 & tile_flow=$$!; \
	{ $(MAKE) top-place && $(MAKE) top-route; } || failed=1; \
	wait $$tile_flow || { failed=1; tail -20 build/signoff_tile_flow.log; }; \
	$(ROUTE_MK) tile-layout gds || failed=1; \
	$(MAKE) top-eco || failed=1; \
	$(ROUTE_MK) signoff ROUTE_WORK=$(TOP_FINAL) SIGNOFF_OUT=build/signoff/ltm_top NUM_CORES=12 || failed=1; \
	$(ROUTE_MK) flat ROUTE_WORK=$(TOP_FINAL) || failed=1; \
	$(ROUTE_MK) ir-report ROUTE_WORK=$(TOP_FINAL) SIGNOFF_OUT=build/signoff/ltm_top || failed=1; \
	$(ROUTE_MK) checks ROUTE_WORK=$(TOP_FINAL) || failed=1; \
	$(MAKE) scan-top TOP_SCAN_WORK=$(TOP_FINAL) || failed=1; \
	$(MAKE) handoff || failed=1; \
	test $$failed -eq 0

# early constraint and tap checks: the placed tile, and the top's netlist
# synthesized against views of that placed tile; then the top's floorplan
# from that netlist, held to its floorplan targets
early: early-tile early-top

early-tile:
	signoff run signoff/ltm_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb --out build/signoff_early_tile

early-top:
	$(TOP_MK) views TILE_ODB=$(TILE_RESULTS)/3_3_place_gp.odb TILE_VIEWS=build/early_views
	$(TOP_MK) synth TILE_VIEWS=build/early_views TOP_WORK=build/early_top
	signoff run signoff/ltm_top.toml -D tile_views=build/early_views \
	  --early build/early_top/results/asap7/ltm_top/base/1_2_yosys.v --out build/signoff_early_top
	$(TOP_MK) floorplan TILE_VIEWS=build/early_views TOP_WORK=build/early_top
	DATABASE=build/early_top/results/asap7/ltm_top/base/2_floorplan.odb openroad -no_init -no_splash -exit \
	  flow/checks/top_floorplan.tcl | tee build/early_top/logs/asap7/ltm_top/base/floorplan_check.log

# continuous integration, in parallel (make -j5 ci): function at both
# levels beside the tile's flow through global placement
ci: bench xprop coverage mutants-top mutants-tile ci-flow

ci-flow:
	$(MAKE) --no-print-directory NUM_CORES=4 tile-gp
	$(MAKE) --no-print-directory NUM_CORES=4 early

clean:
	rm -rf build/tile build/top build/signoff_*
