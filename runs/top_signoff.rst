Top sign-off
============

The first whole sign-off of the routed top. The layout is the detailed
route of the repaired global route (``build/top_grt4``, run record *Top
clock tree and routing*, section *Detailed route with the edge pins
moved*; RTL dce6129, flow a8bdd4c for the detailed route), with the tile
views and routed tile of ``build/top_grt4/tile_views``. The run:

.. code-block:: text

   make -f flow/top/route_flow.mk signoff ROUTE_WORK=build/top_grt4 NUM_CORES=8 SIGNOFF_OUT=build/top_so_full

which is ``signoff run signoff/ltm_top.toml -j 8 --out build/top_so_full``
with ``top``, ``tile`` and ``tile_views`` pointed at that folder, both
modes (``func``, ``shift``), started at 19:55 with the configuration of
commit b006d47 (``patience = 4``).

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL ltm_top (not signed off): 23 passed; failed: structure, crossings, electrical, record; open: routing, ir, slack; not applicable: frozen, antenna, rebuilt, faults

The run took 5,549 s to its last check (``drc``). Its figures line reads
``synth_cells=36414``, ``cell_area_um2=7213.6``, ``wire_length_um=9.445e+05``,
``power_mw=202.65``, ``setup_slack_ns=-0.090698``, ``hold_slack_ns=-0.007899``
and ``timed_endpoints=40900``. ``record`` is in error because
``runs/signoff.csv`` has no row for ``ltm_top`` yet: a whole run with
``--record`` writes it, and is left for the run after the ECO. ``structure``
and ``crossings`` failed on items that the configuration now lists
(section *Logic*); ``electrical`` failed on slew, which was not on the
pending list at the time of the run and is now (``ltm_top:electrical``).

Checks, in the order the run reported them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - As printed
   * - ``frozen``
     - N/A
     - the configuration freezes nothing
   * - ``rebuilt``
     - N/A
     - no [[rebuilt]] view is listed
   * - ``lock``
     - PASS
     - 2 of 2 items passed, 0 s
   * - ``antenna``
     - N/A
     - the kit has no antenna rules
   * - ``size``
     - PASS
     - 2 of 2 items passed, 64 s
   * - ``design``
     - PASS
     - 14 of 14 items passed, 105 s
   * - ``structure``
     - FAIL
     - 5 of 6 items passed, 107 s
   * - ``placement``
     - PASS
     - 4 of 4 items passed, 136 s
   * - ``equiv``
     - PASS
     - 6 of 6 items passed, 177 s
   * - ``crossings``
     - FAIL
     - 5 of 7 items passed, 212 s
   * - ``grid``
     - PASS
     - 7 of 7 items passed, 226 s
   * - ``bench``
     - PASS
     - 14 of 14 items passed, 348 s
   * - ``coverage``
     - PASS
     - 3 of 3 items passed, 409 s
   * - ``macros``
     - PASS
     - 11 of 11 items passed, 662 s
   * - ``parasitics``
     - PASS
     - 3 of 3 items passed, 696 s
   * - ``electrical``
     - FAIL
     - 7 of 13 items passed, 698 s
   * - ``slack``
     - OPEN
     - 32 of 36 items passed, 700 s
   * - ``corners``
     - PASS
     - 11 of 11 items passed, 701 s
   * - ``gatesim``
     - PASS
     - 20 of 20 items passed, 854 s
   * - ``power``
     - PASS
     - 4 of 4 items passed, 923 s
   * - ``lvs``
     - PASS
     - 7 of 7 items passed, 1427 s
   * - ``ir``
     - OPEN
     - 1 of 2 items passed, 1615 s
   * - ``clocks``
     - PASS
     - 16 of 16 items passed, 3532 s
   * - ``exceptions``
     - PASS
     - 3 of 3 items passed, 3533 s
   * - ``constrained``
     - PASS
     - 19 of 19 items passed, 3534 s
   * - ``sdc``
     - PASS
     - 21 of 21 items passed, 3542 s
   * - ``routing``
     - OPEN
     - 5 of 6 items passed, 3922 s
   * - ``rtl``
     - PASS
     - 6 of 6 items passed, 4078 s
   * - ``mutants``
     - PASS
     - 2 of 2 items passed, 4326 s
   * - ``drc``
     - PASS
     - 3 of 3 items passed, 5549 s
   * - ``levels``
     - PASS
     - 1 of 1 items passed, 0 s
   * - ``goals``
     - PASS
     - 2 of 2 items passed, 0 s
   * - ``faults``
     - N/A
     - no [[fault]] is listed for this run
   * - ``record``
     - ERROR
     - 0 of 1 items passed, 0 s

Timing
------

Setup at SS in ``func``: WNS -90.7 ps, 101 of 17,856 endpoints, TNS
-1,955 ps. The worst path runs from the core reset synchronizer in the
center block (``u_reset.core_sync_n``) to ``tile_rst_n[7]`` beside T7,
about 900 um, through seven ``BUFx6f`` to ``BUFx2`` repeaters of 90 to
115 ps each (``timing/func/SS/setup.rpt``)::

   u_reset.core_sync_n$_DFF_P_/CLK   0.8395 (launch clock arrival)
   tile_rst_n[7]$_DFF_P_/D           1.6666 (data arrival)
   tile_rst_n[7]$_DFF_P_/CLK         1.6164 (capture clock, 0.728 after the edge)
   slack                            -0.0907

The capture register's clock arrives 111 ps before the launch register's:
the reset's register sits on a branch late in the tree, T7's on an early
one. Output setup misses by 19.3 ps at ``ad_fail[0]`` (3 endpoints). Hold
at FF misses by 7.9 ps on 12 endpoints in both modes, the worst from
``cfg_return_data[52]`` to the scan input of ``dwell_count[15]`` (a scan
path). All four items are on the pending list (``ltm_top:slack``).

A scratch trial of the timing ECO stage (``flow/top/eco.tcl`` cut before
its rerouting, on a copy of the routed database in ``build/top_eco_try``,
4 threads, with ``build/top_so_full/parasitics/SS.spef`` and ``FF.spef``)
read the same WNS and hold from those parasitics (-90.7 and -7.9 ps, TNS
-1,972 ps), then: ``repair_design`` found 44 slew violations, inserted 38
buffers on 42 nets and resized 3 cells; setup repair worked on 123
endpoints and resized 98 cells (29 up, 69 to a faster Vt) and swapped pins
on 4; hold repair inserted 37 buffers. Its own figures after repair, on
the old parasitics with estimates for new nets: setup WNS +5.3 ps, TNS 0,
hold +5.1 ps. Legalization moved only new and resized cells (at most
9.2 um), leaving 156 cells new or resized and 303 nets to route again.
The stage itself (with rerouting, fill, finish and GDS) has not run.

Slew (``electrical``): 72 pins over the 320 ps limit at SS, 26 at TT and 24
at FF, in both modes; the worst is the data input of ``dwl_mode[7]`` at
932 ps. The global route's repair had cleared slew on its own parasitics;
these nets came out longer or on thinner layers in detailed routing.

Power and drop
--------------

``power`` passes: the run's own notes say that each tile counts with the
15.23 mW of its own sign-off run and that the SRAMs' power is what their
Liberty states. ``ir``: ``VDD`` passes; ``VSS`` reads 5.83% (40.8 mV) at
``hold30477`` (x = 1,936.79 um, y = 2.43 um) against 1.8%.

Every one of the 384 ``VSS`` nodes over 1.8% lies on the rail at
y = 2.43 um, the top rail of the front-end band just below the tiles,
between x = 1,716.1 and 1,950.5 um; along that rail the drop reads 1.6 mV
at the left end, 9.0 mV under T1, under 1.5 mV along the center block, and
12.5 to 40.8 mV under T6 and T7 (``ir/VSS.voltage.csv``). The parent's M5
``VSS`` straps stop at y = 1.913 um, short of the tiles' outline at
y = 2.484 um (``build/top_grt4``'s database), so that rail has no via
stack under a tile: it is fed only along M1 and M2 from the channels and
the center block, and T7's end from one side.

The drop at each tile and SRAM from the same results (``make -f
flow/top/route_flow.mk ir-report ROUTE_WORK=build/top_grt4
IR_DIR=build/top_so_full/ir``, ``build/top_grt4_ir/drop_report.txt``)
is within the top's 1.8% share everywhere: worst tile T2 at 1.317% on
``VSS`` and 1.091% on ``VDD`` (T1), worst SRAM bank 19 at 0.406% (``VSS``).

Layout
------

``lvs`` passes: its notes say that ASAP7 has no LVS deck, so the GDS's
metal and vias were traced to the cells' pins with no device extracted,
and that the tiles and SRAMs were traced to their pins and not inside.
``grid``, ``macros``, ``placement`` and ``parasitics`` pass.

``routing`` is open on the router's last two violations: M3 metal spacing
between ``res_data[187]`` and ``u_tile_5`` at x = 1,580.409 and
1,583.469 um, y = 62.971 um (``routing/violations.txt``), on the pending
list as ``ltm_top:routing``. ``drc`` passes, and says what it covered: the
deck ran on 275 of the die's 1,372 windows (the others are drawn with
``--seed``), 695,899 markers lie in 16 rules that stock blocks break too
and are not judged, and the SRAMs are black boxes taken as their LEF pins.
The flow's own floorplan checks on the routed database (``make -f
flow/top/route_flow.mk checks ROUTE_WORK=build/top_grt4``) pass: strip
28.0:1, channels 5.13 um, 5,072 front-end port cells in the band, signal
wiring on M2 to M7 only, SLVT 3,615 of 54,350 instances (6.7%). With the
highest signal layer set to M6 in a scratch copy, the same script fails
with 1,855 failures (the routed M7 wiring), as a check on a bad input.

Logic
-----

``structure`` failed on ``apb_penable``, which the RTL never reads, and
``crossings`` on 32 paths from ``scan_in[0]`` to ``scan_in[31]`` into the
tiles' scan inputs in ``func`` (the inputs have a setup false path in that
mode, so they count as asynchronous) and on the raw ``rst_apb_n`` that also
withholds ``apb_pready`` and ``apb_pslverr`` (specification, *Resets*). The
configuration now lists the three (an ``[[allow]]`` for the unread input
and two ``[[crossing]]`` entries of scheme ``other`` with their reasons);
``signoff run --only structure,crossings`` on the same databases
(``build/top_so_cross``) then passed both, and printed the two crossings as
listed with a reason and not verified.

``design``, ``equiv`` (with ``scan_en = 0``), ``bench``, ``coverage`` and
``gatesim`` pass.

Flat timing
-----------

``make -f flow/top/route_flow.mk flat ROUTE_WORK=build/top_grt4``
(``flow/timing/flat.tcl``: the routed top's netlist and SPEF with every
tile copy's routed netlist and SPEF, ``build/top_grt4_flat``) exits 1. In
``func`` at SS the tile's ``cfg_rdata`` outputs into the parent's
``cfg_return_data`` registers miss setup at six tiles:

.. list-table::
   :header-rows: 1

   * - Tile
     - Slack (ps)
     - Path
   * - T0
     - -123.6
     - ``cfg_rdata[6]`` to ``cfg_return_data[6]``
   * - T6
     - -90.5
     - ``cfg_rdata[15]`` to ``cfg_return_data[111]``
   * - T2
     - -79.1
     - ``cfg_rdata[15]`` to ``cfg_return_data[47]``
   * - T7
     - -72.1
     - ``cfg_rdata[7]`` to ``cfg_return_data[119]``
   * - T1
     - -49.5
     - ``cfg_rdata[5]`` to ``cfg_return_data[21]``
   * - T5
     - -26.8
     - ``cfg_rdata[7]`` to ``cfg_return_data[87]``

T3 and T4 meet it (+73.3 and +53.7 ps). Every other group passes in
``func`` at SS, and every check passes in ``func`` at FF and in ``shift``
at SS and FF. The worst hold in ``func`` at FF is +21.9 ps (T6's
``res_data[13]`` into ``sign_word[205]``).

The tile's views against flat timing
------------------------------------

A path report of the worst flat miss (``report_checks -through
u_tile_0/cfg_rdata[6]``, ``func`` at SS, the same netlists and SPEFs as
``build/top_grt4_flat``) against the same path in sign-off's report
(``build/top_so_full``, timed with the tile's Liberty view):

.. list-table::
   :header-rows: 1

   * - Point
     - Flat (ps)
     - View (ps)
   * - T0's ``clk_core`` pin
     - 635.9
     - 634.3
   * - T0's ``cfg_rdata[6]`` pin
     - 975.3
     - 932.8
   * - tile pin to pin
     - 339.4
     - 298.5
   * - slack
     - -123.6
     - -80.7

Inside the tile the path is the clock tree and gate (237.6 ps), the
flop's clock to ``QN`` (65.5 ps), an inverter and the output buffer; the
parent's part after the pin is the same in both (repeaters ``place26721``
to ``place26715``). The view was 41 ps early. ``make tile-views`` wrote
the views with the tile's wires estimated from placement: it gave
``flow/abstract/write_lib.tcl`` no SPEF, so the script fell back to
``estimate_parasitics -placement``. Written from the routed tile's
extracted SPEF (``build/tile_views_spef``, now what ``make tile-views``
does), the views put every output of the tile later:

.. list-table::
   :header-rows: 1

   * - Corner
     - Outputs later by (ps)
     - Worst output
     - Setup and hold tables of the inputs, change (ps)
   * - SS
     - 6.6 to 45.4
     - ``fe_cmp_phase[15]``
     - -43.5 to +52.5
   * - TT
     - 6.4 to 34.0
     - ``fe_cmp_phase[15]``
     - -32.2 to +40.4
   * - FF
     - 5.8 to 27.3
     - ``fe_cmp_phase[16]``
     - -24.8 to +34.1

(first entry of each table, at the smallest slew and load, compared by a
short script over both files). At SS, ``cfg_rdata[6]``'s first entry went
from 284.3 to 318.6 ps. The layout of the top was placed, routed and
repaired, and had its first sign-off, with the old views, so its timing at
the tile's edges is optimistic by up to this much; the flat figures above
are the ones to trust there. The timing ECO takes the new views
(``ECO_TILE_VIEWS``).

Scan
----

``make scan-top TOP_SCAN_WORK=build/top_grt4`` flushed a pattern through
all 37 chains of the routed top's netlist with the routed tile's:
``SCAN PASS`` (run record *Scan flush*).

Second whole run: the band rail's links and the routed tile's views
-------------------------------------------------------------------

The layout is ``build/top_grt4`` with the band rail's links added on the
finished database and the GDS written again (``make -f
flow/top/route_flow.mk rail-links ROUTE_WORK=build/top_grt4
LINKS_WORK=build/top_grt4_links2 LINKS_TILE_VIEWS=build/tile_views``,
flow f6c22f3; no wire moved), with the tile's views written from the
routed tile's SPEF. ``make -f flow/top/route_flow.mk signoff
ROUTE_WORK=build/top_grt4_links2 SIGNOFF_OUT=build/top_so_links2
NUM_CORES=12 SIGNOFF_ARGS=--record``, configuration f6c22f3:

``SIGNOFF FAIL``, 26 checks passed, in 3,922 s on -j 12. The one failure
is in ``record``. The run wrote the top's 17 figures to
``runs/signoff.csv`` (setup slack -0.119608 ns, hold slack -0.012501 ns,
202.632 mW, 944,498 um of wire among them). Its only failing item is
``nothing fails under the pending row ltm_top:record: remove the row``,
and the row has been removed. Open (pending): ``routing`` (the router's
two violations, unchanged), ``slack`` and ``electrical``, with the figures
below. Among the checks that pass:

- ``ir``: VDD 1.09% (7.63 mV), VSS 1.32% (9.22 mV), both inside tiles;
- ``placement``;
- ``lvs`` (metal traced to pins);
- ``drc`` (the same 275 of 1,372 windows);
- ``grid``, ``power`` (202.6 mW), ``clocks``, ``sdc``, ``constrained``,
  ``exceptions``, ``structure``, ``crossings``, ``equiv``, ``gatesim``,
  ``rtl``, ``mutants``, ``bench`` and ``coverage``.

A first run on the links as first drawn (``build/top_grt4_links``, the M3
wire up to the top of the cut's landing) failed ``placement``:
``check_placement`` reported ``Blocked layers`` on T1 to T6. The detailed
placer marks every row that an upright M2 or M3 supply wire enters as
blocked on that layer, and the wire reached 0.014 um into the row whose
top part holds the tiles' lower edge; with the links under T1 removed in a
scratch copy, T1 left the list. The wire now stops at the rail's centre
and the cut's landing covers the rest, which leaves the metal as it was;
``check_placement`` passes on ``build/top_grt4_links2``. That first run
was stopped after ``placement`` and the timing checks.

The timing figures are those of ``--only slack,electrical`` on the same
layout and views (``build/so_slack_spef``), and move against the first
whole run only through the views:

.. list-table::
   :header-rows: 1

   * - Check
     - First whole run (old views)
     - Routed tile's views
   * - setup, ``func`` at SS
     - -90.7 ps, 101 endpoints
     - -119.6 ps (T0's ``cfg_rdata[6]`` to ``cfg_return_data[6]``), 120 endpoints, 2.767 ns in all
   * - output setup, SS
     - -19.3 ps
     - -19.3 ps (``ad_fail[0]``), 3 endpoints
   * - hold at FF, both modes
     - -7.9 ps, 12 endpoints
     - -12.5 ps (``fe_rx_mon[683]`` into T4), 697 endpoints, 3.102 ns in all
   * - hold at TT, both modes
     - pass
     - -4.1 ps, 64 endpoints
   * - slew over 320 ps
     - 72 pins at SS, 26 at TT, 24 at FF
     - 71 at SS, 26 at TT, 24 at FF (worst ``dwl_mode[7]/D``, 932 ps)

With the new views the worst path's part inside T0 (clock pin to
``cfg_rdata[6]``) reads 335.0 ps, against 339.4 ps in flat timing and
298.5 ps with the old view. The verdict lines, that path and the drop
summary are copied into ``runs/top_signoff_links2.txt``.

With these views the timing ECO's repair, in a scratch run up to its
router (``build/eco_cut``, on the first whole run's parasitics), read
-119.6 ps setup and TNS -2,784 ps before it; after 38 slew buffers, 222
cells resized for setup (96 larger, 126 to another Vt) on 146 endpoints
and 479 hold buffers on 466, it read +5.0 ps setup, TNS 0 and +5.0 ps
hold, with 655 cells new or resized and 4,482 nets to route again
(neighbours' included).

Sign-off of the detailed route
------------------------------

The rebuilt top (run record *Top clock tree and routing*, section
*Detailed route of the rebuilt top*; folder ``build/top_route``, RTL
dce6129, flow c3f2f27) with the tile's committed views and its routed
layout from ``build/tile``:

.. code-block:: text

   make -f flow/top/route_flow.mk signoff SIGNOFF_OUT=build/signoff/ltm_top NUM_CORES=12 SIGNOFF_ARGS=--record

The run took 3,937 s to its last check (``drc``), with the ECO of the
next section running beside it from 15 minutes in.

.. code-block:: text

   SIGNOFF FAIL ltm_top (not signed off): 24 passed; failed: lvs, levels; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- ``routing`` and ``lvs``: the router's 28 M3 shorts between tile pin nets
  and band rail links (``rules/Short/M3`` and ``shorts``: 28), which
  ``lvs`` reads as one short joining ``VSS`` to ``net133``, ``net1638``
  and ``net1708`` and the rest.
- ``levels``: ``ltm_tile: no run of its own has judged this GDS``. The
  tile's sign-off folder (``build/signoff/ltm_tile``) held no report at
  the time; the tile's whole run was started again (next section).
- ``slack``: setup at SS in ``func`` -35.5 ps on 33 of 17,856 endpoints
  (TNS -415 ps), worst ``cfg_return_valid[6]`` into
  ``u_csr.read_data[3]`` through a chain of seven placement buffers; hold
  at FF -28.9 ps on 108 endpoints (-850 ps in all) and at TT -15.6 ps on
  14, in both modes, worst ``u_collect.sign_on_way[5]`` into
  ``sign_arrived[5]`` (three cells, capture clock 103 ps after the launch
  clock). Hold at SS +2.6 ps, setup at TT +122.4 ps and at FF +164.2 ps,
  output setup +33.2 ps at SS, every ``shift`` setup over +0.67 ns.
- ``electrical``: 9 pins over the 320 ps slew limit at SS (3 at TT, 2 at
  FF), worst ``u_control.g_tile[7].local_wdata[10]``'s input at 0.400 ns.
- Passed: ``ir`` (VDD 0.781%, 5.46 mV at ``clk_core_tap_130``; VSS
  0.825%, 5.78 mV at ``clk_core_tap_235``; limit 1.8%), ``power``
  (81.81 mW at TT on the workload, 63.19 mW of it the macros' own
  figures), ``drc`` (275 of 1,372 windows), ``clocks`` (port skew of
  ``clk_core`` 28.6 ps at SS, limit 44.4 ps; clock slew 38.9 ps),
  ``placement``, ``grid``, ``equiv``, ``gatesim``, ``mutants``, ``bench``,
  ``coverage`` and the rest.

Figures: 56,514 placed cells, 59.8% utilization, 945,378 um of wire and
626,669 vias, clock latency 0.839 ns at SS. The run wrote the top's
figures to ``runs/signoff.csv``; the run after the ECO wrote them again.

The project's own scripts on this layout: ``make -f
flow/top/route_flow.mk ir-report SIGNOFF_OUT=build/signoff/ltm_top``
(drop at every tile and SRAM from the run's IR results, limit 1.8%): no
failure, tiles 0.009% to 0.029% at their pins, SRAMs up to 0.356% (VDD,
``u_bank_18``) and 0.386% (VSS, ``u_bank_19``). ``make -f
flow/top/route_flow.mk flat`` (``build/top_route_flat``): ``cfg_rdata``
into ``cfg_return_data`` misses setup in ``func`` at SS at five tiles,
worst T1 -31.5 ps (``cfg_rdata[9]`` into ``cfg_return_data[25]``), then
T6 -22.2, T7 -15.4, T5 -13.0, T2 -3.9 ps; ``res_data[8]`` of T3 into
``sign_word[104]`` misses hold at FF in ``func`` by 2.0 ps; ``shift`` passes at SS and FF.
How far the tile's views and flat timing differ on each of these paths
was not read here; on the layout after the ECO (next section) the one
``cfg_`` return left reads -15.4 ps flat and -10.3 ps at sign-off (T7's
``cfg_rdata[2]`` into ``cfg_return_data[114]``).

Sign-off after the ECO
----------------------

The layout of ``build/top_route_vt`` (run record *Top clock tree and
routing*, section *ECO by threshold swaps*: the 28 links removed and 895
threshold swaps, flow f92fcb9):

.. code-block:: text

   make -f flow/top/route_flow.mk signoff ROUTE_WORK=build/top_route_vt SIGNOFF_OUT=build/signoff/ltm_top_vt NUM_CORES=10 SIGNOFF_ARGS=--record

started beside the end of the run above and the tile's whole run (below).
Before this run the pending row for ``ltm_top:routing`` was removed and
the rows for ``slack``, ``electrical`` and flat timing were written for
this layout.

The run took 4,687 s to its last check (``drc``):

.. code-block:: text

   SIGNOFF FAIL ltm_top (not signed off): 26 passed; failed: levels; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- ``levels`` (failed): ``ltm_tile: no run of its own has judged this GDS``.
  The tile's whole run (below) was started 17 minutes after this run and
  ended before this run's ``levels`` check, which did not see it. A run of
  that check alone afterwards (``signoff run signoff/ltm_top.toml --only
  levels`` with the same ``-D`` values, out of tree) passed it, 1 of 1;
  that is a partial run and no verdict. Had the tile's run been on
  record at the start, everything that failed here would have been on the
  pending list.
- ``routing``: 6 of 6 items pass (no violation); ``lvs``: 7 of 7 pass;
  ``drc``: 3 of 3 pass (275 of 1,372 windows); ``clocks``: 16 of 16.
- ``slack`` (open): setup at SS in ``func`` -10.3 ps, 1 of 17,856
  endpoints (T7's ``cfg_rdata[2]`` into ``cfg_return_data[114]``); hold at
  FF -19.5 ps on 14 endpoints, -89.6 ps in all, in both modes, worst
  ``u_collect.sign_on_way[5]`` into ``sign_arrived[5]``; hold at TT now
  met. These are the ECO session's own last figures to the picosecond.
- ``electrical`` (open): 3 pins over the slew limit at SS and TT, 2 at
  FF, worst ``u_control.g_tile[7].local_wdata[10]``'s input at 0.400 ns.
- ``ir``: VDD 0.78% (5.46 mV), VSS 0.83% (5.78 mV), as before the ECO.
- ``power`` (81.81 mW at TT), ``gatesim``, ``equiv``, ``grid``,
  ``macros``, ``bench``, ``coverage``, ``corners``, ``parasitics``,
  ``placement``, ``structure``, ``crossings``, ``design``, ``size``,
  ``mutants``, ``rtl``, ``sdc``, ``constrained``, ``exceptions``,
  ``goals``, ``lock``: pass. The run wrote the top's 17 figures to
  ``runs/signoff.csv`` (setup -0.010297 ns, hold -0.01951 ns).

The project's own scripts on this layout (flow f92fcb9): ``make -f
flow/top/route_flow.mk flat ROUTE_WORK=build/top_route_vt``: T7's
``cfg_rdata[2]`` into ``cfg_return_data[114]`` misses setup in ``func`` at
SS by 15.4 ps, the only failure; worst hold +1.6 ps at FF in ``func``
(T3's ``res_out``), ``shift`` passes at both corners. ``make -f
flow/top/route_flow.mk ir-report ROUTE_WORK=build/top_route_vt
SIGNOFF_OUT=build/signoff/ltm_top_vt``: no failure, tiles at most
0.029%, SRAMs at most 0.356% (VDD) and 0.386% (VSS). ``make -f
flow/top/route_flow.mk checks ROUTE_WORK=build/top_route_vt``: all
floorplan checks pass, SLVT 3,891 of 56,514 instances (6.9%).

The tile's whole run was repeated on the same GDS (``signoff run
signoff/ltm_tile.toml -j 4 --out build/signoff/ltm_tile``), since the
top's ``levels`` check found no tile run on record: ``SIGNOFF PASS
ltm_tile: 27 passed``, ``record`` 18 of 18 (the same figures as in
``runs/signoff.csv``: setup +30.3 ps, hold +10.2 ps, 15.23 mW,
123,150 um).

``make scan-top TOP_SCAN_WORK=build/top_route_vt`` (Icarus, about an hour
on the earlier layouts) was started on this layout and had not ended when
this record was written.

Sign-off of the layout of record
--------------------------------

The later layouts of the third to fifth machines are judged in run record
*Top clock tree and routing*. On the fifth machine, the layout of record
``build/top_route_eco5_vt3`` (the route of ``make signoff`` after the
timing ECOs of ``flow/top/eco_chain.mk``, flow c210cfb) was judged by a
whole run with ``--record`` (``build/signoff/ltm_top_eco5vt3``):

::

   SIGNOFF PASS ltm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS +2.3 ps, hold at FF +1.4 ps, in both modes; power 203.62 mW;
drop VDD 1.09%, VSS 1.32%; 0 router violations and ``drc`` 0. The
layout before its last swap (``build/top_route_eco5_vt2``) read the same
verdict (``build/signoff/ltm_top_eco5``). The verdict lines of both runs,
the worst setup and hold paths and the drop are in
``runs/top_signoff_route.txt``, the recorded figures in
``runs/signoff.csv``.

Open
----

- The misses in the sections above belong to earlier layouts; the layout
  of record passes, and the top's pending rows for them are removed. Its
  margins are thin (setup +2.3 ps, hold +1.4 ps).
