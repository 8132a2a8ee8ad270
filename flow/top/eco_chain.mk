# The timing ECOs that take the routed top (build/top_route) to the layout
# of record (build/top_route_eco5_vt3), in the order in which they were
# made, each from the layout before it and sign-off's parasitics of that
# layout (signoff run --only parasitics). Each step runs where its result
# is missing; the top's stamps (Makefile, stage top_eco) delete every
# result here when this file or an ECO script changes. Run from the
# repository's root: make -f flow/top/eco_chain.mk chain
#
# The named edits and swaps of the last steps name cells of the layouts
# before them, so they hold only for those layouts, which the flow repeats
# at the same thread counts; a name that is missing stops its step.
ROUTE_MK := $(MAKE) -j1 --no-print-directory -f flow/top/route_flow.mk
BASE := results/asap7/ltm_top/base
FINAL := build/top_route_eco5_vt3
# sign-off's parasitics of build/$(1), in build/signoff/parasitics_$(1)
PARASITICS = test -f build/signoff/parasitics_$(1)/parasitics/FF.spef || \
  signoff run signoff/ltm_top.toml --only parasitics -j 6 --out build/signoff/parasitics_$(1) \
    -D top=build/$(1)/$(BASE) -D tile=$(CURDIR)/build/$(1)/tile_views -D tile_views=$(CURDIR)/build/$(1)/tile_views
SPEF = build/signoff/parasitics_$(1)/parasitics

.PHONY: chain
chain:
	test -f build/top_route/$(BASE)/6_final.odb
	$(call PARASITICS,top_route)
	# threshold swaps alone (setup and hold margins 10 ps)
	test -f build/top_route_vt/$(BASE)/6_final.odb || \
	  $(ROUTE_MK) vt-hold ROUTE_WORK=build/top_route VT_WORK=build/top_route_vt \
	    VT_SPEF_DIR=$(call SPEF,top_route) NUM_CORES=2
	# skew buffers, setup and hold repair on estimates with M4 and M5
	# wire values (the swaps changed no wire, so the route's parasitics
	# serve), routed on 12 threads
	test -f build/top_route_vt_eco4/$(BASE)/6_final.odb || { \
	  $(ROUTE_MK) eco ROUTE_WORK=build/top_route_vt ECO_WORK=build/top_route_vt_eco4 \
	    ECO_SPEF_DIR=$(call SPEF,top_route) ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=10 \
	    ECO_RAIL_LINKS=0 ECO_DRC_NETS=0 ECO_HOLD_SETUP_MARGIN=30 \
	    ECO_SKEW_PINS='cfg_return_data[114]?_DFF_P_/CLK u_bank_10.u_sram.u_ram/clk=1 u_bank_17.u_sram.u_ram/clk=1' \
	    ECO_SKEW_CELL=BUFx2_ASAP7_75t_R ECO_SKEW_COUNT=2 \
	    ECO_ROUTE_PINS='u_bank_4.data[45]?_SDFFE_PP0P_/SE' ECO_SIGNAL_LAYER=M4 ECO_CLOCK_LAYER=M5 \
	    ECO_NO_ROUTE=1 NUM_CORES=4 && \
	  $(ROUTE_MK) eco-route ECO_WORK=build/top_route_vt_eco4 ECO_ROUTE_RESUME=1 NUM_CORES=12; }
	$(call PARASITICS,top_route_vt_eco4)
	# named edits: rebuffer37790 back to BUFx12f, and a buffer halfway
	# along the 110 um net into clock_gate_1_12's enable; routed on 14
	test -f build/top_route_eco5/$(BASE)/6_final.odb || \
	  $(ROUTE_MK) eco ROUTE_WORK=build/top_route_vt_eco4 ECO_WORK=build/top_route_eco5 \
	    ECO_SPEF_DIR=$(call SPEF,top_route_vt_eco4) ECO_REPAIR=0 \
	    ECO_RESIZE='rebuffer37790=BUFx12f_ASAP7_75t_SL' \
	    ECO_BUFFERS='clock_gate_1_12/ENA=BUFx6f_ASAP7_75t_SL@0.5' \
	    ECO_RAIL_LINKS=0 ECO_DRC_NETS=0 ECO_ROUTE_PINS='u_bank_4.data[45]?_SDFFE_PP0P_/SE' \
	    ECO_SIGNAL_LAYER=M4 ECO_CLOCK_LAYER=M5 NUM_CORES=14
	$(call PARASITICS,top_route_eco5)
	# threshold swaps (setup margin 15 ps for the flat cfg_ returns)
	test -f build/top_route_eco5_vt/$(BASE)/6_final.odb || \
	  $(ROUTE_MK) vt-hold ROUTE_WORK=build/top_route_eco5 VT_WORK=build/top_route_eco5_vt \
	    VT_SPEF_DIR=$(call SPEF,top_route_eco5) VT_SETUP_MARGIN=15 VT_HOLD_MARGIN=10 NUM_CORES=12
	$(call PARASITICS,top_route_eco5_vt)
	# named swaps, chosen by vt-trial (flow/top/trials/eco5_vt.txt)
	test -f build/top_route_eco5_vt2/$(BASE)/6_final.odb || \
	  $(ROUTE_MK) vt-hold ROUTE_WORK=build/top_route_eco5_vt VT_WORK=build/top_route_eco5_vt2 \
	    VT_SPEF_DIR=$(call SPEF,top_route_eco5_vt) VT_PASSES= \
	    VT_SWAPS='clock_gate_1_12=ICGx1_ASAP7_75t_SL _59081_=OR4x1_ASAP7_75t_R' NUM_CORES=12
	$(call PARASITICS,top_route_eco5_vt2)
	# the capture flop of T1's cfg_rdata[11] at SLVT, for flat timing
	# (flow/top/trials/eco5_vt2.txt)
	test -f $(FINAL)/$(BASE)/6_final.odb || \
	  $(ROUTE_MK) vt-hold ROUTE_WORK=build/top_route_eco5_vt2 VT_WORK=$(FINAL) \
	    VT_SPEF_DIR=$(call SPEF,top_route_eco5_vt2) VT_PASSES= \
	    VT_SWAPS='cfg_return_data[27]?_DFF_P_=SDFHx1_ASAP7_75t_SL' NUM_CORES=4
