# Run from the repository's root, for example make -f flow/top/top.mk place report.
# The tile enters as its views in TILE_VIEWS, by default the committed ones
# (views/README.md). The views target writes them from any tile database:
# from the routed tile to compare with those (make tile-views), or from a
# placed one to start the top early.
FLOW_HOME ?= /opt/orfs/flow
TILE_VIEWS ?= views
TILE_ODB ?= build/tile/results/asap7/ltm_tile/base/3_place.odb
TOP_WORK ?= build/top
NUM_CORES := 6
TOP_RESULTS := $(TOP_WORK)/results/asap7/ltm_top/base
TILE_DATABASE := $(abspath $(TILE_ODB))
VIEWS := $(abspath $(TILE_VIEWS))

# The platform sets DONT_USE_CELLS after the design's config, so it goes
# here: the clock gate is allowed, and DFFHQx4 is barred (no scan twin).
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(abspath $(TOP_WORK)) \
  NUM_CORES=$(NUM_CORES) TILE_VIEWS=$(VIEWS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*"

.PHONY: views check-views synth floorplan place report congestion bumps ir flat picture

# tile views from TILE_ODB: LEF, and Liberty one corner a session (the
# typical one serves signoff's power and typical-corner timing)
views: $(VIEWS)/ltm_tile.lef $(VIEWS)/ltm_tile_ss.lib $(VIEWS)/ltm_tile_tt.lib $(VIEWS)/ltm_tile_ff.lib

$(VIEWS)/ltm_tile.lef: $(TILE_ODB) flow/abstract/write_lef.tcl
	mkdir -p $(VIEWS)
	TILE_ODB=$(TILE_DATABASE) LEF_OUT=$@ openroad -no_init -no_splash -exit flow/abstract/write_lef.tcl

LIB_CORNER_ss := WC
LIB_CORNER_tt := TC
LIB_CORNER_ff := BC
# A routed tile's views take its extracted parasitics (TILE_SPEF); without
# them the wires are estimated from placement, which read the routed tile's
# cfg_rdata[6] 34 ps early at SS.
TILE_SPEF ?=
$(VIEWS)/ltm_tile_%.lib: $(TILE_ODB) $(TILE_SPEF) flow/abstract/write_lib.tcl flow/abstract/ltm_tile_model.sdc
	mkdir -p $(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/abstract/write_lib.tcl RUN_LOG_NAME_STEM=views_$* \
	  TILE_ODB=$(TILE_DATABASE) MODEL_SDC=$(CURDIR)/flow/abstract/ltm_tile_model.sdc \
	  TILE_SPEF=$(if $(TILE_SPEF),$(abspath $(TILE_SPEF))) \
	  LIB_OUT=$@ LIB_NAME=ltm_tile_$* CORNER_LIBS='$$($(LIB_CORNER_$*)_NLDM_LIB_FILES)'

check-views:
	@for view in ltm_tile.lef ltm_tile_ss.lib ltm_tile_ff.lib; do \
	  test -f $(VIEWS)/$$view || { echo "missing tile view $(VIEWS)/$$view"; exit 1; }; \
	done

# the top through detailed placement
synth floorplan place: check-views
	$(ORFS) $@

# placed instances by kind, and setup timing at the slow corner
report: check-views
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/place_report.tcl RUN_LOG_NAME_STEM=place_report

# global route estimate of the placement
congestion: check-views
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/congestion.tcl RUN_LOG_NAME_STEM=congestion

# bump feed points for signoff's [power] sources, and the flow's own
bumps: check-views
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir/bumps.tcl RUN_LOG_NAME_STEM=bumps

# early static IR at estimated power: the tile's own estimate, then the top
ir: bumps
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir/tile_power.tcl RUN_LOG_NAME_STEM=tile_power \
	  TILE_ODB=$(TILE_DATABASE) MODEL_SDC=$(CURDIR)/flow/abstract/ltm_tile_model.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir/early_ir.tcl RUN_LOG_NAME_STEM=early_ir \
	  TILE_POWER_MW=$$(cat $(TOP_WORK)/ir/tile_power_mw.txt)

# flat timing of the tiles' inner edges at the slow corner
FLAT := $(abspath $(TOP_WORK))/flat
flat: check-views
	mkdir -p $(FLAT)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing/write_views.tcl RUN_LOG_NAME_STEM=flat_tile \
	  ODB=$(TILE_DATABASE) OUT_PREFIX=$(FLAT)/ltm_tile TIMING_LIBS='$$(WC_NLDM_LIB_FILES)'
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing/write_views.tcl RUN_LOG_NAME_STEM=flat_top \
	  ODB=$(abspath $(TOP_RESULTS))/3_place.odb OUT_PREFIX=$(FLAT)/ltm_top TIMING_LIBS='$$(WC_LIB_FILES)'
	FLOW_HOME=$(FLOW_HOME) SDC=$(CURDIR)/constraints/ltm_top_func.sdc \
	  TILE_NETLIST=$(FLAT)/ltm_tile.v TILE_SPEF=$(FLAT)/ltm_tile.spef \
	  TOP_NETLIST=$(FLAT)/ltm_top.v TOP_SPEF=$(FLAT)/ltm_top.spef REPORT=$(FLAT)/inner_edge_ss.txt \
	  sta -no_init -exit flow/timing/flat.tcl > $(FLAT)/flat.log

# layout picture of the strip, folded into four rows: the placement by
# default (runs/top_placed.png), the routed top with
# PICTURE_DB=build/top_route/results/asap7/ltm_top/base/6_final.odb PICTURE_NAME=top_routed
PICTURE_DB ?= $(TOP_RESULTS)/3_place.odb
PICTURE_NAME ?= top_placed
picture:
	DATABASE=$(PICTURE_DB) IMAGE=$(TOP_WORK)/picture QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/top/picture.tcl
	convert $(TOP_WORK)/picture_1.png $(TOP_WORK)/picture_2.png $(TOP_WORK)/picture_3.png \
	  $(TOP_WORK)/picture_4.png -background black -splice 0x6 -append -resize 975x -colors 64 \
	  $(TOP_WORK)/$(PICTURE_NAME).png
