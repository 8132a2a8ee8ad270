Top clock tree and routing
==========================

The parent ``ltm_top`` was taken on from its detailed placement of 21:12
(``3_place.odb`` of the placement run, copied with ``make -f
flow/top/route_flow.mk seed`` into ``build/top_route``) with
``NUM_CORES=6``. The tiles enter as the views and the routed layout of the
tile run of 19:53 (``build/top_route/tile_views``), which the top was placed
with. The settings are in ``flow/top/route.mk``, on top of the placement's
``flow/top/config.mk``. Timing below is from the flow's own reports at the
``wc`` and ``bc`` corners together, with placement parasitics, unless a
figure says otherwise.

Clock tree
----------

The first tree used the stock builder with the SRAMs' clock pins taken off
the net (``flow/top/cts_pre.tcl``), and its arrivals came out far apart. The
tree builder put the 121 clock gates on its macro tree with the eight tiles
and balanced them to the tiles' clock pins, ahead of the tiles' internal
latency, while it delayed the register tree to the tiles' internal
registers. The gated registers then arrived about 225 ps before the ungated
ones at FF, and hold repair started from::

   [INFO RSZ-0046] Found 8217 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -260.861 | -220380.109 | u_csr.read_data[7][13]$_DFF_P_/D

A scratch session on that tree (``build/top_route_scratch/cts_probe.log``)
gave a clock latency of 527 to 1,283 ps at FF. The register tree's trunk
runs the whole strip in 30 um stages of BUFx12, and long branches got three
repeaters from the builder's own net repair.

``flow/top/cts_post.tcl`` now moves each clock gate of ``clk_core`` off the
macro tree onto the register tree's net near it whose slow-corner arrival
puts the mean of the gate's registers on the mean of the ungated registers
(964.7 ps at SS). It moved 110 of the 121 gates
(``reports/.../4_cts_clock_gates.txt``). The script skipped the other eleven
(a gated or APB clock at their input, or no register below them), and the
report does not say which reason applied to each. The nets chosen arrive a
median of 47 ps and at most 277 ps after the target, because no earlier
trunk net lies within 60 um of some gates. Each SRAM's clock pin is hung on
the nearest leaf of the register tree (3.2 to 65.4 um away,
``4_cts_sram_clock.txt``). The plan asks for a later leaf than the bank
registers. Most of a bank's registers sit behind its clock gate, which
cannot clock a memory that the APB side also reads, and a later clock would
add to the SRAM's 50 ps input hold, so the leaf of the ungated registers was
taken. The tiles stay on the macro tree. The tree's wires are estimated on
M5 and buffers are at most 60 um apart (``CTS_BUF_DISTANCE``).

Setup repair at this stage was dropped after the first tree, where 900
iterations on the worst 5% of 2,435 failing endpoints left the worst slack
at -1,455 ps (``cfg_wdata[13]``). Hold repair at both corners with a margin
of 15 ps took 593 s::

   [INFO RSZ-0046] Found 6049 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -261.897 | -76644.867 | u_csr.read_data[7][13]$_DFF_P_/D
    final |       0 |      26 |            0 |    +1.1% | -205.183 | -12074.431 | u_csr.read_data[7][13]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

.. list-table::
   :header-rows: 1

   * - Figure, ``4_cts.odb``
     - Value
   * - worst setup slack (SS)
     - -1,880.3 ps
   * - total negative setup slack
     - -1,211,994.5 ps
   * - worst hold slack
     - -205.3 ps
   * - ``clk_core`` latency, earliest register at FF to latest at SS
     - 483.8 to 1,272.2 ps
   * - ``clk_apb`` latency
     - 69.3 to 145.2 ps

The worst hold at an SRAM pin after repair is -18.0 ps (``u_bank_4``'s
``we_in``), then -15.2 ps (``u_bank_19``'s ``wd_in[43]``). The worst hold
path ends at ``u_csr.read_data[7][13]``, which takes T7's
``cfg_rdata``. The tile's fast view gives its output early, while the
parent's capture register is late on the long register tree.

Flat timing after the tree
--------------------------

``flow/timing/flat.tcl`` was run on the tree's netlist and placement
parasitics (``flow/timing/write_views.tcl`` on ``4_cts.odb``) with every
tile copy's routed netlist and parasitics, in both modes at SS and FF. It
ran from a copy with a fast corner and propagated clocks
(``build/top_route_flat/flat_corner.tcl``), because the committed script
reads the slow libraries only and leaves the clocks ideal. All four runs
exit with 1. Of the 64 checks a run (four groups of pins and two checks for
each of eight tiles), 21 fail in func at SS, 25 in func at FF, 4 in shift at
SS and 13 in shift at FF (``build/top_route_flat/cts_inner_edge_*.txt``). A
run with ``CORNER=TT`` stops with ``FAIL corner TT is neither SS nor FF``
and exit code 1. The worst paths per kind in func:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst
     - Path
   * - ``cfg_`` into a tile, setup at SS
     - -1,768.0 ps
     - ``cfg_wdata[121]`` to T7's ``u_settings.beat_data[9]``
   * - ``cfg_`` into a tile, setup at SS
     - -1,455.9 ps
     - ``cfg_wdata[3]`` to T0's ``u_settings.beat_data[3]``
   * - ``cfg_`` out of a tile, hold at FF
     - -304.8 ps
     - T7's ``cfg_rdata[13]`` to ``u_csr.read_data[7][13]``
   * - ``res_`` out of a tile, setup at SS
     - +118.7 ps
     - T0's ``res_data[0]`` to ``sign_word[0]``
   * - ``dwl_`` into a tile, setup at SS
     - -75.0 ps
     - ``dwl_phase[39]`` to T7's ``point_phase[4]``

In shift every setup check passes, and the worst hold is -172.2 ps at SS
(T5's ``res_last`` to ``u_collect.last_in[5]``). The hold misses at SS come
from the clock tree, where the parent's capture registers arrive after the
tiles' outputs by more than the paths take.

The ``cfg_`` write data to the end tiles is the worst setup of the whole
top. It comes from one set of registers in the middle of the center block,
about 900 um from T0 and T7.

Global route
------------

ORFS's global route stopped first in its pin access::

   [ERROR DRT-0073] No access point for u_tile_1/cfg_addr[0] (ltm_tile).
   ...
   [ERROR DRT-0073] No access point for u_tile_7/cfg_addr[0] (ltm_tile).

T0's origin lies on a multiple of 0.144 um, the common multiple of the M3
and M5 pitches, and the others do not. A scratch pin access with T2 alone
moved to 253.008 um cleared its error, and at 252.960 um (on the M5 phase
only) its ``cfg_addr[1]`` on M3 failed instead.
``flow/top/route_pre_global.tcl`` moves every tile to the nearest such x
inside the die (-0.090 to +0.072 um) and moves the row-end tap cells that a
tile then covers by one site. Pin access then passed.
``flow/checks/top_floorplan.tcl`` passes on ``4_cts.odb`` and on the global
route's database, where the channels are now 4.99 to 5.13 um.

Global routing then ran its 30 extra iterations (41 minutes) and stopped
with overflow, so detailed routing was not started::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1713964        697095           40.67%             0 /  0 /  0
   M3             2142352        412340           19.25%             0 /  0 /  0
   M4             1669070        574418           34.42%             1 /  0 / 12
   M5             1712157        183232           10.70%             0 /  0 /  0
   M6             1681961        505391           30.05%             1 /  0 /  1
   M7             2065787         21611            1.05%             0 /  1 / 36
   Total         10985291       2394087           21.79%             2 /  1 / 49
   Error: global_route.tcl, 121 GRT-0116

.. list-table::
   :header-rows: 1

   * - Iteration
     - Congested edges
     - Overflow
     - Of it, vertical edges of no capacity
   * - 5
     - 929
     - 967
     - 546
   * - 10
     - 663
     - 682
     - 631
   * - 15
     - 777
     - 794
     - 785
   * - 20
     - 59
     - 59
     - 59
   * - 25 to 30
     - 36
     - 36
     - 36

The placement's own estimate (three iterations, ``build/top_run6``) had
1,196, most of it on M2, M4 and M6 in the corridor. Those horizontal misses
were routed away. Every edge left in the final report
(``reports/.../congestion.rpt``) is a vertical one of zero capacity over T3,
between x = 421 and 460 um, next to the center block, and lies on the rows
of the tile's M6 supply pins (y = 46.7, 52.4 and 57.6 to 58.1 um), used by
12 parent nets. Over a tile, M3 and M5 are blocked by its abstract, so a
parent net that runs on M6 between the tile's straps must cross the supply
rows on M7. The router gives M7 no capacity there although no supply wire,
via or blockage of the parent lies on M7 at those places
(``build/top_route_scratch/row_probe.tcl`` over T2). Why it does so was not
found. The failed database is ``results/.../5_1_grt-failed.odb``.

Cause of the M7 overflow
------------------------

A scratch study of the same tree (``build/grt_probe``) read the router's
free M7 tracks per gcell over T3 with variants of the tile's abstract. The
abstract listed each M6 supply strap twice, as a pin and as a blockage, and
the router copies a macro's blockages on the layer below the top routing
layer onto the top layer. Each M6 strap thus became an M7 blockage across the
whole tile, which left M7 no capacity on every strap row of all eight tiles.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Free M7 tracks a gcell on strap rows over T3
     - Overflow after global route
   * - as written before (pins and M6 blockages)
     - 0
     - 49 (M4 12, M6 1, M7 36)
   * - M6 blockages left out, pins kept
     - 5.43 (as on rows without straps)
     - 0, after 15 extra iterations (35 minutes on 3 threads)

``flow/abstract/write_lef.tcl`` no longer writes the M6 blockages (commit
8942dd7); the pins still close M6 under the straps. The power grid over the
tiles is the same with either abstract. Over every tile M6 keeps only 3 free
tracks a gcell against 6 elsewhere, which follows from the whole-tile M5
blockage, and was the last congestion to clear.

Clock tree on the latest placement
----------------------------------

The tree was built again on the placement of RTL dce6129 (``build/top_r11``,
placed WNS +0.9 ps), in ``build/top_route`` with
``make -f flow/top/route_flow.mk seed cts``, after four changes to the
flow:

- the dwell registers' eight copies had one clock gate whose branch spanned
  1,616 um; ``flow/top/cts_pre.tcl`` now clones such a gate for each 150 um
  stretch that holds its registers (6 stretches, 5 clones);
- trials of the tree alone on one placement (``build/cts_exp``) chose
  buffers of ``BUFx8`` to ``BUFx24`` 100 um apart, placed without keeping
  off the macros;
- each SRAM's clock hangs on the register tree's net that arrives 60 ps
  before the registers' mean at SS, to cover its 50 ps input hold;
- a clock gate is judged to be on the register tree by its net, not by the
  net's name, since the tree's wire repair renames nets. 145 gates moved,
  against 129 before.

The ungated registers' mean arrival is 794 ps at SS (856 ps on the previous
placement with the smaller buffers 60 um apart). Setup repair after the tree left 606 failing endpoints at SS
(worst -249 ps). Before hold repair, with the SRAM and gate moves made, the
hold checks read (a database written before hold repair, timed with
placement parasitics in a session of the flow):

.. list-table::
   :header-rows: 1

   * - Hold slack below
     - 0 ps
     - -20 ps
     - -50 ps
     - -100 ps
   * - SS, endpoints
     - 2,861
     - 2,108
     - 1,387
     - 756
   * - FF, endpoints
     - 6,759
     - 5,131
     - 2,530
     - 912

With the 15 ps margin the flow counted 7,885 endpoints: 2,134 scan inputs,
5,177 other register inputs, 549 SRAM inputs and 25 tile inputs. A trial
with leaf clusters of at most 15 sinks within 30 um (``build/top_route_v1``)
counted 8,238, so the size of the leaf clusters is not the cause; adding
``-balance_levels`` changed nothing in either trial set. A trial that left
the clock gates on the macro tree (``build/top_route_v3``) was worse: 7,052
hold endpoints below 0 at FF with 2,091 below -100 ps, and 1,231 setup
endpoints failing at SS, so the gates' move onto the register tree stays. Hold repair
stopped at the buffer limit (20% of the instances, RSZ-0060), so the tree
stage does not end and global and detailed routing were not reached on this
placement.

The worst hold paths show the cause. The tree is balanced at SS, but its
paths differ in how much of their delay lies in wire, which does not get
faster at FF. Two clock gates of the controller, for tiles 4 and 5, hang on
register-tree nets that arrive at the same time at SS, one reached through
buffers only (478 ps at FF) and one through a long wire and a heavily loaded
leaf (792 ps at FF)::

   u_control.g_tile[5].offset[12]/CLK   547.7 ps at FF
   u_control.g_tile[4].previous[3]/CLK  921.3 ps at FF
   hold slack on the scan path between them: -296.7 ps

The tiles' own clock pins are on the tree builder's macro tree, whose long
buffered wires scale with the corner differently again: on an earlier tree
the registers arrived about 270 ps after the tiles at FF while balanced at
SS. Hanging each tile on the register tree instead was tried and rejected:
near the end tiles no register-tree net within 200 um arrives early enough
for the tile's 187 ps internal latency (the nets found arrived 160 to 230 ps
late).

Global route of the latest placement
------------------------------------

Since the tree stage does not end, a copy of its database from before hold
repair was given to the flow's global route as ``4_cts.odb`` in a scratch
folder (``make -f flow/top/route_flow.mk grt ROUTE_WORK=build/top_route_grt
NUM_CORES=8``). With the abstract without M6 blockages it ended with no
overflow after 12 of its 30 extra iterations, in 13 minutes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1706568        467021           27.37%             0 /  0 /  0
   M3             2044854        270015           13.20%             0 /  0 /  0
   M4             1629591        366916           22.52%             0 /  0 /  0
   M5             1615293         92137            5.70%             0 /  0 /  0
   M6             1693452        450075           26.58%             0 /  0 /  0
   M7             1815593         90417            4.98%             0 /  0 /  0
   Total         10505351       1736581           16.53%             0 /  0 /  0

The total wire length is 1,097,276 um. Hold buffers, which the tree stage
would add, are not in this database.

Clock trunk on the latest placement
-----------------------------------

The tree is now built in three parts on the same placement (RTL dce6129,
``build/top_r11``), by ``flow/top/cts_trunk.tcl`` and
``flow/top/cts_balance.tcl`` around the stock builder:

- a binary trunk of ``BUFx16f`` along the strip, 72 buffers: from the middle
  each level halves the stretch and runs to the middle of each half, with
  repeaters at most 100 um apart, so every one of the 16 leaves (121.9 um
  apart) is reached through the same wire lengths and the same buffers;
- at each leaf, branches: the tile whose clock pin is nearest (8), each
  clock gate with its clones (145), the ungated registers behind one head
  buffer (16) and each SRAM (20), 189 in all. The stock builder builds only
  below the branch heads (``clock_tree_synthesis -clk_nets``, 164 nets with
  the gates' outputs and ``clk_apb``);
- each branch has a ``BUFx12`` tap of its own beside a delay line of
  ``BUFx16f`` at its leaf, and the tap hangs on the stage that brings the
  branch nearest to one target at SS: its registers' mean, a tile's clock
  pin plus its internal latency (187.4 ps, the largest
  ``max_clock_tree_path`` of its slow view), or an SRAM's clock pin plus a
  60 ps lead for its input hold.

Trials in a scratch folder (``build/top_trunk``, the tree stage alone on the
placement, a session per trial, figures before any repair):

.. list-table::
   :header-rows: 1

   * - Branches on the line
     - Worst balance error after the last round
     - FF hold endpoints below 0 / -20 / -50 / -100 ps
     - SS setup endpoints failing
   * - directly, line of ``BUFx6f``
     - 215.4 ps (6 rounds, not settling)
     - 3,308 / 1,509 / 657 / 83
     - 1,007
   * - through ``BUFx12f`` taps, line of ``BUFx6f``
     - 59.3 ps
     - 1,782 / 852 / 107 / 1
     - 234
   * - through ``BUFx12`` taps, line of ``BUFx16f``
     - 23.5 ps
     - 1,324 / 150 / 25 / 0
     - 118

On the directly loaded line one stage net carried up to 18 branches and a
slew of 142 ps, so that each move changed the delays of the others. A tap of
small input (1.16 fF) on a strong line adds well under a picosecond to its
stage. The builder's whole-strip tree on the same placement had 6,759 /
5,131 / 2,530 / 912 (section above).

In the flow (``make -f flow/top/route_flow.mk seed cts`` into
``build/top_route``, ``NUM_CORES=6``, 29.4 minutes) the target came out at
823.9 ps at SS, set by T3. The balance rounds left the 189 branches between
-22.4 and +31.7 ps of it (10th to 90th percentile -8.3 to +23.6 ps,
``reports/.../4_cts_balance.txt``), on stages 0 to 8 of their lines. Then:

- ``repair_design``: 36 buffers on 8 nets, the clock gates' clones sharing
  one enable across the strip;
- setup repair: 108 failing endpoints before, 17 after, worst -84.2 ps at
  ``clock_gate_1_12/ENA`` (RSZ-0062);
- hold endpoints under the 15 ps margin before repair (FLW-0026): 1,943 scan
  inputs, 558 other register inputs, 922 SRAM inputs, 1,826 tile inputs;
- hold repair: 7,535 buffers (+0.7% area), worst hold +10.1 ps, WNS -84.3 ps
  and TNS -563.5 ps at the end of the stage (flow's own report, placement
  parasitics with the clock wires on M5).

Global route of this tree (``make ... grt``, 14 threads) ended with no
overflow after 16 of its 30 extra iterations, 1,099,042 um of wire.

SRAM pins and the M4 tracks
---------------------------

The first detailed route of the top (the scratch global route of the
builder's tree, ``build/top_route_grt``) stopped in its first iteration::

   [ERROR DRT-0255] Maze Route cannot find path of net u_bank_7.sram_rdata\[14\] in worker of routeBox ( 790020 15960 ) ( 794010 19950 ).

on 15 nets of banks 0, 3 and 7, each an SRAM pin. The SRAMs' signal pins are
0.024 um squares on M4 at the macro's edge, on a 0.048 um pitch from its
origin, and with the SRAMs at y = 13.770 um the pins' centres lay 6 nm off
the M4 tracks (from 12 nm, pitch 48 nm). ``flow/top/m4_tracks.tcl``, called
before global route, lays the M4 tracks through the pins' centres (from
6 nm); no other pin of the parent is on M4. With it the same database
passed the first 40% of the first iteration without that error; the run was
stopped there to give the threads to the trunk's route.

Useful skew at the clock gates
------------------------------

On the trunk's tree the worst setup misses after repair were enables of
clock gates far from the center: ``clock_gate_1`` gates the dwell
registers' copies next to each tile (``dwl_mode``, ``dwl_phase``,
``dwl_offset``), and its clones at the strip's ends take their enable from
the scheduler in the center. A gate's clock pin is balanced so that its
registers arrive at the target, so its enable has the gate's own delay less
than a register's input. The paths that those registers launch into the
tiles had over 500 ps to spare.

``balance::skew`` (``flow/top/cts_balance.tcl``, run by
``flow/top/cts_post.tcl`` after ``repair_design`` and before setup repair)
moves such a gate's tap to a later stage of its leaf's line: for each gate
whose enable or whose registers' inputs miss setup, by the stages that
cover the miss, at most ``CTS_SKEW_STAGES`` (8), and only as far as the
paths its registers launch keep ``CTS_SKEW_MARGIN`` (60 ps). The SDC is read
again after it. Hold at the moved registers' inputs loses the same and is
left to hold repair.

The tree stage was run again from a clean checkout on a new machine
(commit e660132: ``make tile``, ``make tile-views``, ``make top-place``,
then ``make -f flow/top/route_flow.mk seed cts`` into ``build/top_route``,
``NUM_CORES=6``, 24.7 minutes). Tile and placement came out as before (tile
setup slack +30.26 ps in its final report; top 57,463 placed, WNS +0.9 ps),
and the balance as before (target 823.9 ps, branches -22.4 to +31.7 ps).
Six gate branches moved (``FLW-0057``)::

   clock_gate_1_12  leaf 15  8 stages  160.4 ps  input slack -232.2 ps  launch +541.5 ps
   clock_gate_1_11  leaf 13  7 stages  139.6 ps  input slack -132.6 ps  launch +604.6 ps
   clock_gate_1_10  leaf 12  2 stages   40.7 ps  input slack  -23.1 ps  launch +584.1 ps
   clock_gate_72    leaf  7  5 stages  119.2 ps  input slack -118.6 ps  launch +537.8 ps
   clock_gate_23    leaf  7  4 stages   95.3 ps  input slack  -73.2 ps  launch +658.8 ps
   clock_gate_1     leaf  1  3 stages   59.8 ps  input slack  -59.0 ps  launch +509.6 ps

.. list-table::
   :header-rows: 1

   * - Tree stage (flow's report, placement parasitics)
     - without skew (earlier run of the same placement)
     - with skew
   * - setup endpoints failing before repair
     - 108
     - 75
   * - after setup repair
     - 17, worst -84.2 ps
     - 7, worst -55.5 ps
   * - hold endpoints under 15 ps before repair
     - 1,943 scan, 558 other, 922 SRAM, 1,826 tile
     - 1,904 scan, 593 other, 922 SRAM, 1,605 tile
   * - hold buffers
     - 7,535
     - 7,572
   * - end of stage
     - WNS -84.3 ps, TNS -563.5 ps, hold +10.1 ps
     - WNS -58.1 ps, TNS -336.3 ps, hold +10.1 ps

The seven endpoints left all start at ``u_bank_18.state[3]`` (bank 18, right
of the center) and end at registers left of it: ``u_csr.sweep_done``
(-58.1 ps), ``single_start``, ``ad_busy``, ``train_start`` (-55.9 to
-57.3 ps), ``clear_start``, ``sweep_start`` (-44.7, -45.5 ps) and
``command_rdata[0]`` (-12.5 ps), with ``dwl_start[7]`` at -5.7 ps from the
scheduler. The path is the OR of the twenty banks' ``clear_busy`` into the
command decode's ``busy``: 793 ps of data, of which about 170 ps is wire
delay on two segments whose slew reaches 216 and 296 ps, and the two ends
share only the trunk's first two buffers (clock reconvergence 9.7 ps). The
figures come from a scratch report on the stage's database with the clock
wires on M5 (``build/top_route/logs/.../scratch_cts_paths.log``).

Global route of the skewed tree: layers and timing
--------------------------------------------------

The flow's global route of that tree (``make -f flow/top/route_flow.mk grt``,
``build/top_route``, 14 threads, 17.4 minutes) ended with no overflow after
15 extra iterations, 1,103,173 um of wire. Timed on the route's parasitics
(``estimate_parasitics -global_routing``, scratch report
``scratch_grt_paths.log``), it was far from what the tree stage had read:

.. list-table::
   :header-rows: 1

   * - Global route
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - wire (um)
     - M2 / M6 demand
   * - stock layer choice, clock from M4 (``build/top_route``)
     - -336.0
     - -34,207.5
     - -84.0
     - 1,103,173
     - 468,413 / 450,934
   * - layers by resistance (``-resistance_aware``), clock from M5
       (``build/top_grt2``)
     - -65.1
     - -3,870.7
     - +7.6
     - 1,055,876
     - 418,020 / 510,114

On the first route the worst path (``sign_word[65]`` to
``u_collect.g_tile[2].pair_sum[16]``) ended in a 200 um net from one
``BUFx24`` to one register that lay mostly on M2 (44 of its 105 guides):
200 ps of wire delay and a slew of 601 ps at the register, over the
library's limit. Its launch clock arrived 158 ps after its capture clock:
the branches had been balanced on estimated clock wires, and on the route
one trunk stage took 99.5 ps where the tree stage had read about 35 for each. Both runs
ended with no overflow. ``flow/top/route.mk`` now sets
``ENABLE_RESISTANCE_AWARE = 1`` and ``MIN_CLK_ROUTING_LAYER = M5``.

On the second route the branches' arrivals (registers' mean, a tile's pin
plus 187.4 ps, an SRAM's pin plus 60 ps, less the useful skew given in the
tree stage) spread from 728.7 to 818.5 ps at SS, where the tree stage had
left them within -22.4 and +31.7 ps of one target. The first detailed route
(below) was started on the first global route before these figures were
read.

Balance after global route (trial, off)
---------------------------------------

``flow/top/route_post_global.tcl`` (``POST_GLOBAL_ROUTE_TCL`` with
``GRT_BALANCE=1``) reads the tree back from the database (taps, delay
lines and branch heads, by the names that ``cts_balance.tcl`` gives them)
and moves each tap along its existing line to the stage that brings its
branch to the target on the route's parasitics (``flow/top/grt_balance.tcl``),
keeping the useful skew of the tree stage as each moved gate's offset and
routing the moved taps' inputs again incrementally. No buffer is added: a
branch that would need a stage past its line's end stays there and is
counted. Then it was to repair on the route's parasitics.

On the second global route (``build/top_grt3``, 3 threads beside the
detailed route, 41.8 minutes) the target came out at 818.5 ps, set by
``clock_gate_80``, and the rounds did not settle::

   Rebalance round 0: worst error 89.8 ps before it, 157 branches to move, 4 held at a line's end.
   Rebalance round 1: worst error 55.4 ps before it, 62 branches to move, 5 held at a line's end.
   Rebalance round 2: worst error 49.6 ps before it, 36 branches to move, 4 held at a line's end.
   Rebalance round 3: worst error 50.1 ps before it, 40 branches to move, 4 held at a line's end.

After the last round the branches lay between -86.9 and 0 ps of the latest
(median -32.7 ps, ``5_grt_balance.txt``), no closer than before, and the
route's parasitics read WNS -154.8 ps, TNS -10.7 ns and hold -28.9 ps, worse
than without it. Its repair then stopped at once with ``[ERROR EST-0104]
inconsistent parasitics state``. Why the moves did not bring the branches
together was not found. The trial is off, and the flow's own incremental
repair on the global route's parasitics is on instead
(``SKIP_INCREMENTAL_REPAIR = 0``).

Global route with repair
------------------------

With the trial off and the flow's incremental repair on
(``make -f flow/top/route_flow.mk grt ROUTE_WORK=build/top_grt4``, flow
eb05e7a, 3 threads beside the detailed route, 59.1 minutes), the stage
routed with layers by resistance and the clock from M5 as in
``build/top_grt2`` (0 overflow, 1,055,876 um), then repaired on its
parasitics:

- ``repair_design``: 212 slew violations, 291 buffers on 200 nets,
  31 cells resized (747 s);
- setup: 181 failing endpoints before, 1 after (worst -11.7 ps), 192 cells
  resized and 7 buffers;
- hold: 186 endpoints under the 15 ps margin, 184 buffers, worst +15.0 ps.

Timed again on the stage's database (scratch report
``scratch_grt_paths.log``, both corners loaded): WNS -7.3 ps, TNS -11.0 ps,
two endpoints (``u_tile_1/cfg_rdata[14]`` to ``cfg_return_data[30]`` and
``u_tile_6/cfg_rdata[15]`` to ``cfg_return_data[111]``), hold +15.0 ps.
This is the global route to take into detailed routing once the edge pins
are clear of the grid (next section).

First detailed route: pins against the power grid
-------------------------------------------------

The first global route (stock layers, ``build/top_route``) went on to
detailed routing (14 threads) before its timing had been read; it was
stopped in its seventh iteration, once the violations had stopped falling
and their cause was known. Violations after each iteration, and its time:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 24,253
     - 3,667
     - 2,590
     - 540
     - 478
     - 466
     - 461
   * - Minutes
     - 51.2
     - 61.3
     - 22.0
     - 14.1
     - 6.1
     - 4.0
     - 2.9

The router's report after iteration 5 (``5_route_drc.rpt-5.rpt``) holds 466
violations, of which 423 lie at the bottom edge on M3 (279 metal spacing,
140 end-of-line keep-out, 4 end-of-line spacing) between a front-end pin
(``fe_rx_data``, ``fe_rx_mon``) and ``VSS``, and 21 at the top edge on M5
(11 shorts, 5 spacing, 5 end-of-line keep-out) between an adapter-edge pin
(``scan_out``, ``apb_*``) and a supply stripe; 22 are elsewhere. The
front-end pins are 0.018 x 0.2 um on M3 at y = 0, each straight below its
tile pin, and the grid connects the M2 rails to the M5 stripes
(``add_pdn_connect -layers {M2 M5}``), with an M3 landing at every crossing.
Of the 423, 344 lie between y = 0.239 and 0.253 um and 78 between 0.253
and 0.287 um: between the router's shapes on the pins, which reach
y = 0.239 um, and the landings on the ``VSS`` rail of the first row's top
edge (y = 0.27 um), every 2.7 um along the edge. For example, the violation
between ``fe_rx_mon[341]`` and ``VSS`` lies at x = 264.86 um, beside the M5
stripe pair that starts at x = 264.9 um (0.3 um plus 98 pitches of 2.7 um).
A scratch count on the repaired global route's database (``build/top_grt4``)
found 723 stacks of ``VIA23``, ``VIA34`` and ``VIA45`` on that rail, their
boxes between y = 0.247 and 0.293 um, and 465 of the 5,072 front-end pins
within 0.05 um in x of one of them. The adapter-edge pins are on M5 at the top edge, and some of them overlap
or come near an M5 stripe. Neither pins nor the grid move in detailed
routing, so these violations stay. M3 metal spacing was also the class that
stayed in the earlier detailed route of the same placement (671 after its
iteration 2).

The change that followed keeps the grid as it is and moves the pins that
lie beside it (next section), from the global route with layers by
resistance and its repair (``build/top_grt4``, section above).

Detailed route with the edge pins moved
---------------------------------------

``flow/top/edge_pins.tcl`` runs before detailed routing
(``PRE_DETAIL_ROUTE_TCL``, commit a8bdd4c). It moves each front-end pin
(M3, bottom edge) whose track passes within 0.036 um of a grid shape with an
M3 landing within 0.35 um of the edge to the next free M3 track, keeping
the pins in order and at least 0.072 um apart, and does the same on M5 at
both edges (clearance 0.036 um, at least 0.096 um apart); it fails if a
pin is still beside the grid afterwards. On the repaired global route it
moved 453 of the 5,072 front-end pins by at most 0.180 um and 21 of the
175 adapter pins by at most 0.192 um. With the moves left out (a scratch
copy without ``place_pin``) its own check fails with ``342 M3 pins on the
bottom edge beside the grid``.

``make -f flow/top/route_flow.mk route finish gds ROUTE_WORK=build/top_grt4
NUM_CORES=14`` then routed the repaired global route (``build/top_grt4``)
in 3 h 29 min, peak memory 39.4 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 7
     - 24
     - 27
     - 53 to 56
   * - Violations
     - 23,928
     - 3,079
     - 2,109
     - 83
     - 35
     - 30
     - 12
     - 4
     - 3
     - 2
   * - Minutes
     - 49.9
     - 64.4
     - 24.7
     - 12.4
     - 2.7
     - 1.2
     - 17.7
     -
     -
     - about 1 each

All 57 iterations ran (``-droute_end_iter 64``). No violation is left at the
bottom edge. The last report (``5_route_drc.rpt``) holds two M3 metal
spacing violations between ``res_data[187]`` and ``u_tile_5`` at the
tile's top edge (x = 1,580.40 and 1,583.46 um, y = 62.964 um). The report
after iteration 5 held 30: 29 metal spacing violations and one cut spacing
(V3): 11 at the adapter edge between adapter pins' wires and ``VSS``
straps (M5), 12 at the tiles' top edges (7 on M3, 5 on M5), 3 between
``VDD`` straps and ``cfg_wdata`` or ``cfg_rdata`` wires on M5 just above
the tiles, and 3 between signal wires and ``VSS`` landings on M3 inside
the core. The adapter-edge ones lie closer than 0.072 um to a 0.12 um strap
(``scan_out[32]``: 0.036 um), where M5's spacing table asks 0.072 um next to
any metal wider than 0.025 um; ``edge_pins.tcl`` now clears M5 pins by 0.084 um (33 of 175
adapter pins move on the same database, by at most 0.336 um), for the next
route.

The routed top has 944,497 um of signal wire (M2 211,426; M3 134,473;
M4 206,925; M5 39,201; M6 311,554; M7 40,916 um) and 619,693 vias, and the
flow's antenna check found no violation. Fill, the final report and the GDS
merge with the tile's layout followed (``6_final.gds``). The flow's own
drop analysis in the final report, with its default sources, reads 842 mV
on ``VDD`` at the slow corner (133.7%); sign-off's IR with the bumps as
sources is the figure that counts (run record *Top sign-off*).

.. image:: top_routed.png

The routed strip (``make -f flow/top/top.mk picture
PICTURE_DB=build/top_grt4/results/asap7/ltm_top/base/6_final.odb
PICTURE_NAME=top_routed TOP_WORK=build/top_grt4``), folded into four rows
as the placement picture; at 0.2 um a pixel the wiring shows as the grey
of the rows.

Timing ECO, first attempt
-------------------------

``make -f flow/top/route_flow.mk eco ROUTE_WORK=build/top_grt4
NUM_CORES=12`` (flow a821343, folder ``build/top_grt4_eco``, since reused) loaded the
routed top with sign-off's parasitics of it (``build/top_so_full``) and
repaired, by its own figures on those parasitics and estimates for new
nets:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Changes
   * - before
     - -90.7
     - -1,972.2
     - -7.9
     -
   * - ``repair_design``
     - -90.7
     - -1,790.6
     - -7.9
     - 44 slew misses: 38 buffers in 42 nets, 3 cells resized
   * - ``repair_timing -setup``, margin 5 ps
     - not printed
     - not printed
     - not printed
     - 123 endpoints: 98 cells resized (29 larger, 69 to another Vt), pins swapped on 4
   * - ``repair_timing -hold``, margin 5 ps
     - +5.3
     - 0
     - +5.1
     - 34 endpoints: 37 hold buffers

Legalization moved only the 156 new or resized cells; their 303 nets and
the net of the router's last two violations lost their wires, and
``band_rail.tcl`` added its 359 links (run record *Top early static IR
drop*, section *Routed top: the band's top VSS rail*). The detailed
router then routed the whole design again, not just those nets: its track assignment covered 260,870 vertical and 193,689
horizontal wire pieces, as many as in the first route (260,500 and
193,422). Iteration 0 ended with 5,683 violations after 59 min (the first
route: 23,928 after 50 min on 14 threads), iteration 1 with 1,168 after
70 min. Three minutes into iteration 2 (2 h 20 min of routing, peak
36.9 GB) the router stopped with ``DRT-1231``: the ``SE`` pin of
``command_rdata[2]``'s flop, at (961.524, 61.560) um in the center block,
had no access point. No edit touched that flop; a new hold buffer
(``hold36200``) stands 4.8 um away in the row below.

Three changes to ``eco.tcl`` followed, none of them yet run through
routing:

- The cells within 1 um of an edited cell, in its row and the rows above
  and below, have their nets routed again too. On the same database (a
  scratch copy of the stage up to the router, ``build/eco_cut``) that adds
  1,073 cells and brings the nets to route again to 2,202, the flop's
  ``SE`` net among them.
- The stage writes ``5_4_eco_unrouted.odb`` before the router, to start
  the routing again from.
- ``load_design`` leaves the flow's don't-use list out, and the run took
  ``HB4xp67`` cells (barred by the flow's ``*xp*`` entry) for its hold
  buffers. The stage now sets the list itself. With it, the same scratch
  run up to the router took 45 hold buffers and read the same figures
  (+5.3 ps, TNS 0, hold +5.1 ps), with 164 cells new or resized and 2,291
  nets to route again.

Since the router routes the whole top again, the stage costs about as
much as the first detailed route (3 h or more on 12 to 14 threads) and
is run at the start of a working period, with sign-off (about 1.5 h)
after it.

Timing ECO, second run
----------------------

``make -f flow/top/route_flow.mk eco ROUTE_WORK=build/top_grt4
ECO_TILE_VIEWS=build/tile_views ECO_SPEF_DIR=build/top_so_links2/parasitics
ECO_HOLD_MARGIN=10 NUM_CORES=14`` (flow 0ea0120, folder
``build/top_grt4_eco``, which replaced the first attempt's) loaded the
routed top with the tile's views from its routed SPEF and sign-off's
parasitics of ``build/top_grt4_links2``. The hold margin was raised from
5 to 10 ps because on the same layout the stage, with both corners in
one session, read hold at FF as -7.9 ps where sign-off, one corner at a
time, read -12.5 ps. By its own figures:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Changes
   * - before
     - -119.6
     - -2,784.4
     - -7.9
     -
   * - ``repair_design``
     - -90.7
     - -2,408.2
     - -7.9
     - 43 slew misses: 38 buffers in 41 nets, 3 cells resized
   * - ``repair_timing -setup``, margin 5 ps
     - not printed
     - not printed
     - not printed
     - 146 endpoints: 222 cells resized (96 larger, 126 to another Vt), pins swapped on 4
   * - ``repair_timing -hold``, margin 10 ps
     - +5.0
     - 0
     - +10.0
     - 1,038 endpoints: 1,239 hold buffers

Legalization moved only the 1,415 new or resized cells (largest move
9.2 um). Their 2,791 nets lost their wires, and so did the nets of
4,878 cells beside them (within 1 um, in their row and the rows above
and below) and of the runs of abutting cells that hold an edited cell:
the router's pin access chooses one access pattern for each such run,
so an edit can move the access points of every cell in it. Such runs
hold 2,204 cells; they added 39 nets to the 1 um rule's 8,238, and the
router's last net (``res_data[187]``) made 8,278.

The detailed router (14 threads) ended iteration 0 with 16,354
violations after 46 min and iteration 1 with 1,906 after 50 min (peak
38.3 GB). Twelve minutes into iteration 2, at 80% of it with 1,435
violations, it stopped again with ``DRT-1231``, this time on the ``D``
pin of ``u_bank_5.sram_write``'s flop. Whether that flop's nets were
among those routed again was not checked.

In the router's source the message comes where a pin of a net that is
set up in a routing window has none of its access points inside that
window. A net that keeps its old wires is set up in the windows that
its wires reach, while the access points are computed afresh at the
start of each run; a pin whose new access points lie across a window's
edge from the old wire's end then has none inside. That reading was
not tested on the database. A net without old wires is set up
by its access points, so it cannot meet this.

The routing was therefore started again from the saved database
(``5_4_eco_unrouted.odb``) with every signal net routed anew along its
global route guides: ``make -f flow/top/route_flow.mk eco-route
ROUTE_WORK=build/top_grt4 ECO_ROUTE_ALL=1 NUM_CORES=14`` (flow 87a7984).
``eco_route.tcl`` stops if a net to route has no guides; all 62,052 had
them, and 53,756 still had wires to remove.

The router (14 threads) passed the point where both earlier runs had
stopped: violations after iterations 0 to 3 were 23,645, 3,006, 2,072
and 114, with no ``DRT-1231``. About four hours in it was in its later
iterations with 8 violations when the machine that ran it was shut down.
The machine was replaced, and every result under ``build/`` went with it:
this run's database and reports, the routed top of ``build/top_grt4`` and
its sign-off folders. No figure of this run beyond its log lines above
exists.

Rebuild with margins on the global route's repair
-------------------------------------------------

With no routed database left, the top is routed again from a clean
checkout (``make tile``, ``make tile-views``, ``make top``). Two things
differ from ``build/top_grt4``:

- the tile's views come from the routed tile's SPEF from the start
  (flow f6c22f3), so placement, the tree and the repairs see the tile's
  outputs 6 to 45 ps later at SS than ``build/top_grt4`` did;
- the repair after global routing works to margins of its own
  (``GRT_SETUP_SLACK_MARGIN`` 60 ps, ``GRT_HOLD_SLACK_MARGIN`` 40 ps,
  ``GRT_SLEW_MARGIN`` and ``GRT_CAP_MARGIN`` 20%, in
  ``flow/top/route.mk``), set from the gap between that repair's figures
  and sign-off's on the same layout: setup -7.3 ps against -90.7 ps at
  SS, hold +15.0 ps against -7.9 ps at FF, and 72 pins over the slew
  limit where the repair had left none. The tree stage keeps its hold
  margin of 15 ps.

``make -f flow/top/route_flow.mk seed cts NUM_CORES=6`` then ``grt
NUM_CORES=14`` ran on ``build/top_route`` from the new placement
(57,497 placed, WNS +1.6 ps at SS).

The tree stage (10 minutes) moved seven clock gates' branches later for
useful skew, by up to 8 stages (160.2 ps, ``clock_gate_1_12``, whose
enable missed by 252.7 ps), and ended with setup WNS 0 and TNS 0 on
placement parasitics, but its hold repair (margin 15 ps) stopped with
``RSZ-0064`` after 926 hold buffers at a worst hold slack of -71.9 ps
(5,903 endpoints under the margin before it: 1,899 scan inputs, 2,155
tile pins, 1,058 SRAM pins, 791 others). A scratch read of its database
shows 3,231 endpoints under 0; the worst at SS runs from
``access_wdata[6]`` into the scan input of ``command_rdata[6]``, whose
clock arrives 219 ps after the launch clock, through ``clock_gate_23``
on a branch two stages later for useful skew. The earlier tree stage on
the same RTL (``build/top_route`` of flow e660132, above) had placed
7,572 hold buffers and ended at +10.1 ps; why the repair stopped this
time was not found.

The global route stage's first run, with a hold margin of 40 ps, found
12,631 endpoints under it and worked about 20 of them a minute; it was
stopped after 45 minutes, and the hold margin of that repair went back
to 15 ps. The second run (40 minutes on 14 threads) routed with no
overflow (1,059,686 um) and repaired: 449 slew violations (margin 20%),
604 buffers on 403 nets and 77 cells resized; setup (margin 60 ps) on
587 endpoints, 826 cells resized (332 larger, 487 to a faster Vt), 9
buffers, 2 clones and 17 pin swaps, ending with 3 endpoints inside the
margin, the worst at +20.2 ps; hold on 283 endpoints with 371 hold
buffers, ending at +15.0 ps. Read again on the stage's database with
both corners (``runs/top_grt_rebuild.txt``): setup WNS +16.6 ps at SS
(``u_tile_7`` into ``cfg_return_data[121]``), TNS 0, hold +5.6 ps at SS
and +15.0 ps at FF, no endpoint under 0 in either. The global route of
``build/top_grt4`` had read -7.3 ps setup and +15.0 ps hold at the same
point.

Detailed routing of this global route (about 3.5 hours on 14 threads) has
not started: it could not end within the working period.

Open
----

- The rebuilt top (section above) is globally routed but not detailed
  routed; until it is, the top has no routed database and no sign-off of
  its current layout.
- The tree stage's hold repair on the rebuilt placement stopped at
  -71.9 ps (``RSZ-0064``); the global route's repair then met its 15 ps
  margin, but the cause is not known.
- The last two router violations of ``build/top_grt4`` (``res_data[187]``
  at T5's top edge) and its timing and slew (run record *Top sign-off*)
  were not closed before that layout was lost; the ECO routed anew had
  reached 8 violations. ``flow/top/drc_fix.tcl`` (``make -f
  flow/top/route_flow.mk drc-fix``), which also moves the adapter pins to
  the M5 clearance of 0.084 um, has not run.
- Balancing the clock branches again after global route did not converge
  (trial above); the skew that the route adds to the tree is left to the
  repair at global route.
