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
``at_mean_arrival``, which an integrator does not have. The hand-off copy of
each mode's SDC (``flow/handoff/write_sdc.tcl``) loads the layout at all
three corners, lets the helper choose its register, and writes that
register's clock pin into the copy as the ``-reference_pin``, with
``set_propagated_clock`` in place of the helper. Its header gives the
clock's mean arrival at the registers at each corner. ``flow/handoff/sdc.sh``
then times the layout with the original and with the copy and requires the
same worst slack, total negative slack and endpoint count for setup and
hold at every corner, and the same worst slack of the paths from the
inputs and of those to the outputs, whose budgets count from the named
register. The first version compared only the whole layout's figures,
which a copy naming another register would pass wherever the worst paths
do not count from that register; the port paths were added for that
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
