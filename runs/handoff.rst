Hand-off views
==============

``make handoff`` writes the views that chip integration takes, for both
levels, into ``build/handoff/``: GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and the SDC of each mode. The tile's come from its routed
layout and the committed ``views/``, the top's from the layout of record,
with the RVT cells' views, which that layout holds since its threshold
swaps. The top's target had copied GDS, netlist and SPEF from the route
before the timing ECOs and written its Liberty without the RVT views.

The project's SDCs take their port budgets from sign-off's helper
``at_mean_arrival``, which an integrator does not have. Sign-off times
each corner in a session of its own, and the helper picks at each corner
the register nearest that corner's mean clock arrival, so the reference
differs between corners. ``flow/handoff/write_sdc.tcl`` therefore loads
the layout at one corner, lets the helper choose its register, and writes
a copy of the mode's SDC for that corner with the register's clock pin as
the ``-reference_pin`` and ``set_propagated_clock`` in place of the
helper; its header gives that corner's mean arrival. ``make handoff``
hands off ``LEVEL_MODE_CORNER.sdc`` for both modes at SS, TT and FF.
``flow/handoff/sdc.sh`` runs the three corners side by side, each in its
own session, times the layout with the original and with the copy, and
requires the same worst slack, total negative slack and endpoint count
for setup and hold, and the same worst slack of the paths from the inputs
and of those to the outputs, whose budgets count from the named register
(``flow/handoff/check_sdc.tcl``).

Tile, sixth machine (``build/tile``, the rebuild of fa02175's tile inputs)
---------------------------------------------------------------------------

Each mode took about 3.5 minutes (one write and two timing runs) with
the whole tile's figures alone, and 6 minutes with the port paths
(``flow/handoff/sdc.sh ltm_tile`` into ``build/handoff_check/ltm_tile``,
the same layout)::

   clk_core: budgets from g_lane[0].u_rx_lane.u_data_aligner.previous[25]$_DFF_P_/CLK
   clk_core mean arrival at its registers: SS 199.9 ps TT 145.5 ps FF 113.6 ps
   SS setup worst 30.26 ps, total 0.00 ps, 8311 endpoints
   SS hold worst 30.95 ps, total 0.00 ps, 8311 endpoints
   TT setup worst 101.18 ps, total 0.00 ps, 8311 endpoints
   TT hold worst 18.47 ps, total 0.00 ps, 8311 endpoints
   FF setup worst 136.77 ps, total 0.00 ps, 8311 endpoints
   FF hold worst 9.86 ps, total 0.00 ps, 8311 endpoints
   SS setup from inputs worst 61.69 ps
   SS setup to outputs worst 39.21 ps
   SS hold from inputs worst 46.72 ps
   SS hold to outputs worst 78.35 ps
   TT setup from inputs worst 112.82 ps
   TT setup to outputs worst 101.18 ps
   TT hold from inputs worst 27.38 ps
   TT hold to outputs worst 51.35 ps
   FF setup from inputs worst 140.97 ps
   FF setup to outputs worst 136.77 ps
   FF hold from inputs worst 17.57 ps
   FF hold to outputs worst 36.07 ps

In ``shift`` the reference is ``g_lane[0].u_rx_lane.class_mask[23]``'s
clock pin (SS 195.6 ps, TT 142.9 ps, FF 112.0 ps), and the copy again
times the tile as the original does (setup at SS +2,779.45 ps, hold at FF
+12.67 ps, 5,239 endpoints). These runs take the SDC's own drivers and
loads, not sign-off's port settings, so their slacks differ from the
sign-off run's in ``shift``.

The probe ``tests/handoff/sdc_probe.sh`` names another register in a
copy of the ``func`` SDC, and the comparison sees each (5 min 54 s):

- ``cfg_rdata[0]``'s flop, at the inner edge: setup at SS 30.26 to
  28.18 ps, at TT 101.18 to 89.69 ps;
- ``g_lane[0].u_rx_lane.class_mask[23]``, the register that the ``shift``
  copy names: setup to the outputs at SS 39.21 to 34.30 ps, from the
  inputs 61.69 to 66.60 ps, and at TT to the outputs 101.18 to 98.14 ps.

In both cases the whole tile's figures change too, since the worst setup
path at TT ends at an output; no register was found that only the port
paths would see on this tile, so that the added lines are not yet seen to
catch what the first version missed.

Top, sixth machine: trial on the route before the timing ECOs
---------------------------------------------------------------

``make -f flow/top/route_flow.mk handoff ROUTE_WORK=build/top_route
HANDOFF=build/handoff_trial/ltm_top`` ran the top's part of ``make
handoff`` on ``build/top_route`` while the ECO chain ran beside it, to
try the target before the layout of record exists. It took 17 minutes:
about 6 for each mode's SDC (one write and two timing runs), then the
abstract and the three Liberty views (``ltm_top_ss.lib`` 4.4 MB, one
corner a session). In ``func`` the copy names
``u_bank_0.data[22]``'s clock pin for ``clk_core`` and
``apb_prdata[18]``'s for ``clk_apb``, and times the route as the original
does::

   clk_core mean arrival at its registers: SS 839.3 ps TT 656.3 ps FF 548.1 ps
   clk_apb mean arrival at its registers: SS 150.9 ps TT 110.1 ps FF 87.1 ps
   SS setup worst -34.22 ps, total -409.36 ps, 20501 endpoints
   SS hold worst 2.10 ps, total 0.00 ps, 20481 endpoints
   TT setup worst 116.05 ps, total 0.00 ps, 20501 endpoints
   TT hold worst -16.16 ps, total -78.67 ps, 20481 endpoints
   FF setup worst 166.25 ps, total 0.00 ps, 20501 endpoints
   FF hold worst -30.24 ps, total -911.81 ps, 20481 endpoints

In ``shift`` the mean arrival is taken over that mode's registers (SS
838.6 ps, TT 658.3 ps, FF 551.2 ps for ``clk_core``), and the copy again
matches at every corner (setup at SS +678.58 ps, hold at FF -30.24 ps,
9,704 setup endpoints). The misses are the route's own, which the timing
ECOs mend; they show that the comparison holds on a layout that fails as
well. This trial ran the first version of the comparison, without the
port paths. This folder is a trial and no hand-off: the views of record come
from ``make handoff`` on the layout of record, which has not run on this
machine.

Sixth machine: one corner a session
-----------------------------------

``make handoff`` on the layout of record (``build/top_route_eco5_vt3``)
first ran in the form above, with all three corners loaded in one
session and one SDC for each mode. It passed its comparison, but its
figures were not sign-off's. In ``func`` it named ``u_bank_1.data[24]``
for ``clk_core`` at every corner and read hold at FF -0.46 ps (total
-2.56 ps), where the whole sign-off of the same layout reads +1.37 ps. A
report of the worst hold paths at FF from that session named the path
from ``fe_rx_data[939]`` into T5, with the reference clock pin at
511.7 ps. Sign-off's FF session names ``u_control.g_tile[2].skew[23]``,
whose clock pin lies at 524.2 ps, and reads that path at +4.27 ps; its SS
and TT sessions name ``u_bank_0.data[52]`` and
``u_collect.g_tile[0].total[10]``. With all corners loaded, the helper
chose one register for all three, and the mean arrivals at TT and FF
(656.3 and 548.1 ps) were not those of sign-off's sessions (662.7 and
560.5 ps). The cause was not the parasitics: the same check on sign-off's
own SPEF (``build/signoff/ltm_top/parasitics/FF.spef``) gave the same
figures to 0.01 ps.

The same run showed a fault in the port-path lines of
``check_sdc.tcl``: they took the first path of a search that returns the
worst path of each path group, not the worst of them. They read "FF hold
from inputs worst 18.41 ps" while that session's worst input path stood
at -0.46 ps. In the FF session of the layout of record, the search from
the inputs returns ``apb_pwdata[9]`` at 20.16 ps (``clk_apb``) first and
``ad_train_start`` at 1.38 ps (``clk_core``) second; the first version
reported 20.16 ps. The lines now take the worst of all groups.

``flow/handoff/load.tcl`` now loads one corner, named by ``CORNER`` (a
run with ``CORNER=xx`` stops with "FAIL CORNER is xx, not one of SS, TT
and FF"). ``sdc.sh`` writes and checks each corner in its own session,
three side by side. ``make handoff`` then took 18 minutes for both
levels. The top's copies name sign-off's registers at each corner, and
time the layout as sign-off does::

   clk_core: budgets from u_bank_0.data[52]$_SDFFE_PP0P_/CLK (SS),
     u_collect.g_tile[0].total[10]$_DFFE_PP_/CLK (TT),
     u_control.g_tile[2].skew[23]$_SDFFE_PN0P_/CLK (FF)
   clk_core mean arrival at its registers: SS 839.4 ps, TT 662.7 ps, FF 560.5 ps
   clk_apb mean arrival at its registers: SS 151.1 ps, TT 112.4 ps, FF 90.6 ps
   SS setup worst 2.27 ps, total 0.00 ps, 20501 endpoints
   SS hold worst 15.29 ps, total 0.00 ps, 20481 endpoints
   TT setup worst 114.88 ps, total 0.00 ps, 20501 endpoints
   TT hold worst 11.34 ps, total 0.00 ps, 20481 endpoints
   FF setup worst 164.32 ps, total 0.00 ps, 20501 endpoints
   FF hold worst 1.37 ps, total 0.00 ps, 20481 endpoints
   SS setup to outputs worst 35.47 ps
   FF hold from inputs worst 1.38 ps

Sign-off's figures of the same layout are setup at SS +2.27 ps, at TT
+114.88 ps, hold at FF +1.37 ps, output setup at SS +35.47 ps, and mean
arrivals of 839.4, 662.7 and 560.5 ps. In ``shift`` the copies read
setup +678.58, +741.21 and +777.29 ps at SS, TT and FF, sign-off's
figures, and hold at FF +4.44 ps (``cfg_return_data[126]`` into
``cfg_return_data[114]``). Sign-off reads hold at FF in ``shift``
+1.37 ps on the ``func`` path from ``access_address[5]`` into
``u_bank_9.sram_address[4]``'s D pin. In the hand-off's FF session with
the ``shift`` SDC, the search for paths to that pin finds none, since
``scan_en`` at 1 disables it. Why sign-off's ``shift`` run times it has
not been looked into.

The tile's copies, from its routed layout: in ``func`` SS setup +30.26 ps,
TT +98.65 ps, FF hold +10.16 ps (the tile's sign-off reads +10.2 ps; the
session with all corners loaded had read +9.86 ps); ``clk_core``'s mean
arrival 199.9, 147.4 and 117.0 ps at SS, TT and FF. In ``shift``
SS setup +2,779.42 ps and FF hold +13.88 ps, mean arrival 195.6, 144.7
and 115.2 ps. These runs take the SDC's own drivers and loads, not
sign-off's port settings, so their slacks in ``shift`` differ from the
sign-off run's.

The probe ``tests/handoff/sdc_probe.sh`` now works on the tile's copy of
``func`` at SS (1 min 51 s). Both registers are seen: ``cfg_rdata[0]``'s
flop moves the worst setup (30.26 to 28.18 ps) and the port paths; the
register of the class masks moves only the port paths (setup to the
outputs 39.22 to 34.30 ps, from the inputs 61.68 to 66.60 ps), which the
whole tile's figures alone would not have seen.
