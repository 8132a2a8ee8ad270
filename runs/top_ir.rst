Top early static IR drop
========================

The early analysis takes a placed top, builds its grid with
``flow/top/pdn.tcl``, writes the bump feed points (``flow/ir/bumps.tcl``), takes
the tile's power (``flow/ir/tile_power.tcl``) and solves both rails at the
typical supply of 0.70 V (``flow/ir/early_ir.tcl``). Supply enters only at the
39 bumps on the strip's center line, each a 20 um pad fed at the M9 straps of
its net under it. M8 and M9 get sign-off's resistance of 0.01, since the
platform gives them none. The placement of the new parent RTL did not complete,
so the runs below rebuilt the grid on the placed database of run 6
(``build/top_grid_ir``, the same placement before and after).

Power
-----

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Source
   * - each tile
     - 16.7
     - the tile's own sign-off run on the bench's workload, 80.3 us at
       1.125 GHz, typical corner
   * - each SRAM
     - 5.0
     - the specification's figure, replacing its Liberty's 3.2
   * - parent cells
     - 96.1
     - estimate, placement parasitics, every input toggling in half the cycles
   * - total
     - 329.7
     -

The first analysis counted each tile at 110.4 mW, estimated with every input
of the tile toggling in half the cycles. The bench's front-end data toggles
about once in four cycles over the run, and the settings and dwell inputs
rarely, so that estimate was 6.6 times the workload's figure. The sign-off
figure is an average over the whole run. If all of the tile's energy fell in
the sweep (65.5 us of the 80.3), it would be 20.5 mW. The top's sign-off counts
each tile at its own run's figure, so the early analysis does too. The
parent's 96.1 mW is still the activity estimate and is likely high in the same
way.

Cause
-----

The analysis draws a hardened block's current at the middle of each of its
supply pin shapes, and ties the shapes of one net together. Each tile's whole
current, 23.9 mA a rail, therefore flows lengthwise to the middle of the tile.
Over the tiles M8 is the only lengthwise supply layer. Its straps are 2 um wide
and 1 um apart, the widest and closest the deck allows for long straps, which
gives each net a third of the layer and 0.018 ohm/um. The drop at a tile is
close to its current times that resistance times the distance to the nearest
bumps of the rail on either side, in parallel. T2's middle lies 38.6 and 61.4
um from VSS bumps, which gives 10.3 mV or 1.47%, against 1.46% read. Its VDD
bump lies 11 um from its middle, and VDD read 0.41%. Heat maps of each layer
(the GUI's IR drop map, dumped at 10 um) read 2.86 mV on T2's VDD pins, while
the M8 straps under its middle read 0.4 mV near the pad's row and 2.4 mV at the
strip's edges. The M7 straps and vias onto the tiles' M6 pins took about
0.4 mV of that, and the spread from the pad across the strip most of the rest.

In the center block 1,857 parent cells read over 1.8% on VDD, up to 2.96%. At
x = 860 um the maps read 7.4 mV on M9, M8 and M7, 9.8 mV on M6, 11.8 mV on M5
and 16.6 mV on M2. Half of the drop lay between M8 and the rails, where the
M7 pairs stood 10.8 um apart (5% of M7 a net) and the M5 straps 5.4 um apart.
The other half was the spread from the pads, under which only three or four
M9 straps of the pad's net lay.

Cells in the top row under the adapter pins read up to 8.65% on VSS. Their
rail has no vias there::

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (958.8000 um, 69.3850 um) for VSS

Fix
---

``flow/top/pdn.tcl`` now has:

- M7 pairs every 2.7 um outside the tiles (40% of M7). Global routing of run 6
  used 0.5% of M7.
- parent M5 straps every 2.7 um.
- M9 in zones of 47 um, one a bump, all of the bump's net. Seven straps lie
  under each pad, and the feed points rose from 180 to 420 on VDD and from 171
  to 399 on VSS.
- a placement blockage over the top row under the adapter pins (955.7 to
  994.5 um), where the VSS rail cannot be strapped.

M8, the tiles' M7 pairs (10.8 um, 121 V6 arrays a tile and net), the parent's
M6 pairs, the SRAMs' M5 straps and the cut pitches (0.078 um on V6 and V7,
0.114 um on V8) are unchanged. M6 between the tiles' straps and most of M7 stay
free for the parent's buses.

Results
-------

Drop in percent of 0.70 V, at the workload's power, against the top's share of
1.8% (``build/top_grid_ir/tries/base16`` before, ``build/top_grid_ir/tries/final``
after). T0 and T7 are the end tiles with one-sided bump runs.

=================  ======  ======  ======  ======
Instance           Before          After
-----------------  --------------  --------------
\                  VDD     VSS     VDD     VSS
=================  ======  ======  ======  ======
T0                 1.159   0.892   1.095   0.754
T1                 1.174   0.851   1.141   0.600
T2                 0.408   1.461   0.455   1.371
T3                 0.681   1.451   0.548   1.319
T4                 0.612   1.468   0.562   1.317
T5                 0.532   1.447   0.480   1.388
T6                 1.217   0.798   1.149   0.614
T7                 1.137   1.019   1.096   0.688
bank 0 SRAM        0.543   1.307   0.333   0.913
bank 1 SRAM        1.305   0.841   0.947   0.443
bank 2 SRAM        0.943   1.431   0.638   0.847
bank 3 SRAM        0.922   1.476   0.554   0.929
bank 4 SRAM        1.345   0.870   0.961   0.402
bank 5 SRAM        0.592   1.492   0.359   0.985
bank 6 SRAM        1.383   0.876   1.031   0.459
bank 7 SRAM        1.199   1.287   0.822   0.706
bank 8 SRAM        1.051   1.434   0.594   0.911
bank 9 SRAM        1.483   0.724   1.124   0.359
bank 10 SRAM       1.417   0.696   1.071   0.370
bank 11 SRAM       0.949   1.442   0.645   0.872
bank 12 SRAM       1.222   1.262   0.828   0.765
bank 13 SRAM       1.410   0.931   1.055   0.430
bank 14 SRAM       0.624   1.550   0.358   1.054
bank 15 SRAM       1.347   0.809   0.977   0.457
bank 16 SRAM       0.884   1.537   0.614   1.018
bank 17 SRAM       0.973   1.506   0.610   0.978
bank 18 SRAM       1.226   0.915   0.890   0.422
bank 19 SRAM       0.553   1.311   0.332   0.904
parent cells       2.957   8.645   1.831   8.820
=================  ======  ======  ======  ======

The tool's lines after the fix::

   Net              : VDD
   Total power      : 3.30e-01 W
   Worstcase IR drop: 1.28e-02 V
   Percentage drop  : 1.83 %
   Net              : VSS
   Worstcase IR drop: 6.17e-02 V
   Percentage drop  : 8.82 %
   drop report against 1.8% at 0.70 V: 0 failures

Both worst parent figures after the fix lie in the top row under the adapter
pins, which the new blockage keeps free from the next placement on. Elsewhere
the worst parent cell reads 1.397% on VDD and 1.458% on VSS, and none is over
1.8%. At 1.25 times the power the drop scales to 1.735% at the worst tile (T5,
VSS), 1.405% at the worst SRAM (bank 9, VDD) and 1.82% at the worst parent cell
outside that row, against the top's 2.25% at that power. At the tiles' bound
of 20.5 mW the worst tile would read about 1.7%, so the tiles keep little
margin. Their drop is set by M8's lengthwise resistance and the bumps' places,
and M8 is already at the deck's limit.

``runs/top_ir_map.png`` is the GUI's IR drop map of VSS on M6 after the fix,
at the workload's power, with its legend in mV (12.6 mV is 1.8%).

The check fails on a bad grid
-----------------------------

``early_ir.tcl`` holds every tile and SRAM to the share by running
``flow/ir/drop_report.tcl``, the same report that reads sign-off's results,
with the limit read from the locked limits, and exits with its status. On a
copy of the grid with every other M8 pair removed (``build/top_grid_ir``,
``pdn_bad.tcl``, the same placement and power) it fails, and make stops::

   FAIL u_tile_1 VDD drop 1.843% is over 1.80%
   FAIL u_tile_2 VSS drop 2.194% is over 1.80%
   FAIL u_tile_3 VSS drop 2.095% is over 1.80%
   FAIL u_tile_4 VSS drop 2.097% is over 1.80%
   FAIL u_tile_5 VSS drop 2.217% is over 1.80%
   FAIL u_tile_6 VDD drop 1.851% is over 1.80%
   drop report against 1.8% at 0.70 V: 6 failures
   make: *** [/opt/orfs/flow/Makefile:839: run] Error 1

Floorplan stage
---------------

The new ``pdn.tcl`` ran in the flow's own step on the current floorplan
(``make do-2_4_floorplan_pdn do-2_floorplan`` in ``build/top_grid``) in 28 s
without an error. It gave 13 ``PDN-0195`` warnings, all on the top VSS rail
under the adapter pins. ``check_power_grid`` found every shape of both nets
connected, and ``flow/checks/top_floorplan.tcl`` passed on that floorplan.

Not done
--------

The figures are estimates. The parent's power is the activity estimate, the
SRAMs rest on their typical-only model, and the placement is run 6's, from the
parent RTL before its corridor registers. Sign-off's own IR check was not run,
since it needs the routed top.

Estimate on the latest placement
--------------------------------

``make -f flow/top/top.mk ir TOP_WORK=build/top_r11`` ran the same scripts on
the placement of RTL dce6129, on the strip whose tiles now sit on the
0.432 um grid (1950.534 um long). The tiles draw their power from the tile's
latest sign-off run (15.23 mW each on the bench's workload), the SRAMs 5 mW
each, and the parent's cells 88.0 mW by the activity estimate, 309.9 mW in
all. Every tile and SRAM is within the 1.8% share:

.. list-table::
   :header-rows: 1

   * - Instance
     - VDD (%)
     - VSS (%)
   * - worst tile, T2
     - 0.403
     - 1.265
   * - end tiles T0 and T7
     - 0.997, 0.987
     - 0.686, 0.619
   * - worst SRAM, bank 19
     - 0.352
     - 1.126

The worst drop in the parent's cells is 1.021% on VDD and 1.186% on VSS, and
1.276% and 1.482% at 1.25 times the power. The feed points in
``signoff/ltm_top.toml`` were written again from this floorplan by
``flow/ir/bumps.tcl`` (420 on VDD, 399 on VSS).

Routed top: the band's top VSS rail
-----------------------------------

The first whole sign-off of the routed top (``build/top_so_full``, run
record *Top sign-off*) read 5.83% (40.8 mV) on ``VSS``. All 384 nodes over
1.8% lay on the front-end band's top rail (y = 2.43 um, M1 and M2
followpins) under T6 and T7. The parent's M5 straps end with their stack
on the rail at y = 1.89 um; the next stack, on the 2.43 um rail, would
come within the spacing of the tiles' blockage (tile outline at
y = 2.484 um), and the grid has none there. Under every tile the rail
drew its current from the channels and the center block, up to 121 um
away. A probe on ``build/top_grt4``'s ``6_final.odb`` found the rail's
widest stretch without a ``VSS`` cut 244.7 um long, across T0 and T1.

``flow/top/band_rail.tcl`` joins that rail to the ``VSS`` rail below it
(y = 1.89 um, fed at every strap) with short M3 links: a 0.018 um wire
from one rail to the other with a ``VIA23`` cut on each, about every
2.7 um where the rail has no feed within 1.35 um, each on the nearest M3
track (within 1 um) on which no shape of any net lies, its neighbouring
tracks included, between the rails and 0.031 um (M3's end-to-end spacing)
beyond them. A link ends 0.040 um below the tiles' outline. Routed wires
therefore stay where they are. ``band_rail::check`` fails when any stretch
of the rail lies more than 5.4 um from a feed (a rail end 2.7 um).

- On ``build/top_grt4``'s routed database before the links, the check
  fails: ``8 gaps over 5.4 um``, widest 244.668 um.
- With the links (359 added, no target without a free track, 19 s) it
  passes: 722 feeds, widest gap 4.986 um. A second call adds none.
- On the same floorplan without routing (``2_floorplan.odb``) it also adds
  359 links and passes. ``pdn_post.tcl`` now adds them in every floorplan,
  and the timing ECO (``flow/top/eco.tcl``) adds them on a routed top that
  lacks them.

``signoff run signoff/ltm_top.toml --only ir`` on a scratch copy of the
routed top with the links (``build/so_ir_try``, 1,291 s, power from the
same workload) then read:

.. list-table::
   :header-rows: 1

   * - Net
     - Drop (%)
     - Drop (mV)
     - Worst node
   * - VDD
     - 1.091
     - 7.64
     - inside T1 (187.299, 31.461)
   * - VSS
     - 1.317
     - 9.22
     - inside T2 (313.875, 31.077)

Both are within 1.8%, and the worst node of each now lies inside a tile.

Routed top at the peak workload
-------------------------------

Sign-off's power now counts only the sweep, from ``workload_start_ns`` to
``workload_end_ns`` of the bench's workload run (1,126 to 67,545 ns), each
``ltm_tile`` with its own run's power over the same window (15.83 mW),
and each SRAM at 5 mW in all (``macro_mw.fakeram_256x64 = 1.84`` over its
Liberty figure). ``signoff run signoff/ltm_top.toml --only power,ir -j 4
--out build/signoff/top_route_peak`` on the sixth machine's route before
the timing ECOs (``build/top_route``, flow 4d3db7e; power 428 s, ir
1,270 s; excerpt in ``runs/top_ir_peak.txt``) read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole bench run, SRAMs at Liberty (fifth machine, layout of record)
     - Peak workload (sixth machine, route before the ECOs)
   * - power
     - 203.62 mW
     - 245.46 mW, of which 226.65 mW the tiles and SRAMs (8 x 15.83 + 20 x 5.00)
   * - VDD drop
     - 1.09% (7.65 mV)
     - 1.135% (7.94 mV), inside T1 (187.299, 31.461)
   * - VSS drop
     - 1.32% (9.22 mV)
     - 1.369% (9.58 mV), inside T2 (313.875, 31.077)
   * - worst tile, own drop report
     - T2 and T5, 1.317% (VSS)
     - T2, 1.369% (VSS); T5 1.368%
   * - worst SRAM, own drop report
     - ``u_bank_19``, 0.409% (VSS)
     - ``u_bank_19``, 0.607% (VSS)

Both rails stay within the top's 1.8%, and no tile or SRAM fails the
project's drop report (``flow/ir/drop_report.tcl`` on that run's ``ir/``).
The worst node moved little: the tiles' current rose by 4%, and the 58%
more current of the SRAMs flows in the center block, which lies between
two bump runs. With a tile's own 0.389% (VSS, its sign-off over the same
window), the worst cell sees 1.76% against the 2.4% that the
specification's 3% at 1.25 times peak leaves at the workload's power.

The timing ECOs after this route swap thresholds and add or resize cells,
and change no part of the grid.

Layout of record at the peak workload
-------------------------------------

The whole sign-off of the layout of record (``build/top_route_eco5_vt3``,
``build/signoff/ltm_top``, ``--record``, flow f6481aa; ``power`` 706 s and
``ir`` 1,368 s into the run) reads the same figures as the route before
the ECOs: 245.46 mW, of which 226.65 mW the tiles and SRAMs; VDD 1.135%
(7.94 mV, inside T1 at 187.299, 31.461) and VSS 1.369% (9.58 mV, inside
T2 at 313.875, 31.077), both within 1.8%. The drop report (``make -f
flow/top/route_flow.mk ir-report ROUTE_WORK=build/top_route_eco5_vt3
SIGNOFF_OUT=build/signoff/ltm_top``) finds no failure; worst tile T2 at
1.369% (VSS), worst SRAM ``u_bank_19`` at 0.607% (VSS). Four SRAM
figures differ from the route's by 0.001%. Every tile and SRAM is in
``runs/top_ir_record.txt``.
