Tile sign-off with the smaller clock buffers
============================================

The tile's own drop missed its 0.6% share by 0.02 points in the first
sign-off, at one spot under two stacked ``BUFx24`` tree buffers (see *Tile
clock tree, routing and sign-off*). The flow now builds the tree from
``BUFx4`` and ``BUFx8`` only (``CTS_BUF_LIST`` in ``flow/tile/config.mk``,
commit 55363b3). The tile was taken again from synthesis to GDS with
``make tile NUM_CORES=6`` (``build/tile``), and its views for the top were
written from the routed database, one corner a session.

The flow's own figures after routing: hold repair found 1,016 failing
endpoints and inserted 2,244 buffers (3,309 with the stock list), 61%
utilization, and a worst setup slack of +30.3 ps in the final report.

The whole sign-off (``signoff run signoff/ltm_tile.toml``, output
``build/signoff/ltm_tile``, pending list of commit 55363b3) ended::

   SIGNOFF PASS ltm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

A first run of the same database, with ``--record``, failed only because the
pending list still held rows for the drop and the recorded figures, under
which nothing failed any more. It wrote the figures of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - setup, ``func``
     - +30.3 ps at SS (snapshot to ``res_data[28]``), +112.4 ps at TT, +139.3 ps at FF
   * - hold, ``func``
     - +31.0 ps at SS, +19.4 ps at TT, +10.2 ps at FF (``point_phase[4]`` to a scan input)
   * - port register skew
     - 31.7 ps at SS against 44.4 ps, mean arrival 200 ps (SS), 117 ps (FF)
   * - static drop
     - VDD 0.343% (2.40 mV), VSS 0.389% (2.72 mV) against 0.6%
   * - power, workload run at TT
     - 15.23 mW (16.70 mW with the stock tree)
   * - routing and DRC
     - 0 violations, 0 shorts, 0 opens; the deck on 36 of 91 windows passes
   * - cells
     - 27,617 without buffers and ties (at most 60,000)

The tile's Liberty views give a clock insertion of 139 to 157 ps at SS and
81 to 83 ps at FF (``min_clock_tree_path`` and ``max_clock_tree_path``),
against the 200 ps mean arrival at the port registers that sign-off reads at
SS. The views come from the flow's estimate of the tree, so a top balanced to
them places the tiles' registers about 43 ps later at SS than it assumes.

The floorplan checks of both levels (``flow/checks/tile_floorplan.tcl`` and
``flow/checks/top_floorplan.tcl``) now also measure the SLVT share of the
instances, taps, fill, decaps and macros aside, against 35%. The tile's
placed database reads 10.2% (2,940 of 28,746), and a scratch copy with every
LVT cell swapped for its SLVT twin (``build/checks_bad``) fails::

   SLVT 28746 of 28746 instances, 100.0%
   FAIL SLVT share 100.0% is over 35%
   tile floorplan: 1 failures

Rebuild on a new machine
------------------------

The machine that held ``build/`` was replaced, and every result with it.
From a clean checkout (flow d9bad85, whose tile inputs are those of
55363b3), ``make tile`` on 8 threads rebuilt the tile in 29 minutes (14:08 to 14:37)
and its final report read setup slack +30.26 ps, as before.
``signoff run signoff/ltm_tile.toml -j 4 --out build/signoff/ltm_tile``
then gave::

   SIGNOFF PASS ltm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

with the same figures as the run above: setup at SS +30.3 ps in ``func``
and +2.69 ns in ``shift``, hold at FF +10.2 ps in both modes, drop 0.389%
(2.72 mV), 15.23 mW, 0 router violations, 123,152 um of wire and 308,696
vias; its last check (``drc``) ended at 980 s. ``make xprop`` (XPROP
PASS), ``make scan-tile`` (SCAN PASS) and ``make tile-checks`` (SLVT
2,940 of 28,746 instances, 10.2%; tile floorplan: pass) ran on the same
results.

The machine was replaced a second time. On the new one (15 cores at about
2.0 GHz), ``make tile`` on 8 threads from a clean checkout of 2ccc708
took 57 minutes (19:57 to 20:54; 3,401 s by the flow's own stage
times), against 29 on the machine before, and its final report read
setup slack +30.26 ps again. The detailed router's iteration 0 took 9 min
49 s (9,189 violations) and iteration 1 about 10 min. The whole sign-off
run (``-j 4``) took about 35 minutes (its ``drc`` check ended at 1,741 s,
against 980 s before) and gave ``SIGNOFF PASS ltm_tile: 27 passed`` with
the same figures as above: setup +30.3 ps at SS in ``func`` and +2.69 ns
in ``shift``, hold +10.2 ps at FF, drop 0.389% (VSS, 2.72 mV; VDD
0.343%), 15.23 mW, 123,152 um of wire, 0 router violations. ``make
xprop``, ``make scan-tile`` and ``make tile-checks`` passed again (SLVT
2,940 of 28,746 instances, 10.2%). The machine runs this flow at about
half the speed of the one before; the top's stages are timed against
that in the run record *Top clock tree and routing*.

The tile's views from this run (``make tile-views``, the three corners
side by side in 3 minutes) are now committed in ``views/`` with their
generator (commit fa84093), so that the top's flow need not wait for the
tile's; ``make tile-views`` compares the views that it writes with them
and fails on a difference. With one byte of a table in the committed
``ltm_tile_ff.lib`` changed, it failed with ``tile view ltm_tile_ff.lib
differs from views/ltm_tile_ff.lib``; restored, it passed.

Power over the peak workload
----------------------------

The requirements count power at the peak workload, which is the bench's
sweep: all eight tiles counting every class on PRBS31 while the maps merge.
Sign-off had averaged the whole workload run, 81.9 us with set-up and
read-back. It now counts from the run's ``workload_start_ns`` (1,126 ns)
to its ``workload_end_ns`` (67,545 ns) at both levels (``[power]``
``from_ns`` and ``to_ns``), so the tile's figure is over 66.4 us of sweep.

On the sixth machine (build folder lost again; checkout of fa02175, whose
tile inputs later commits leave unchanged), ``make tile``
and ``make tile-views`` rebuilt the tile from 19:24 to 20:24, the
detailed router taking 2,192 s on 8 threads beside the top's placement,
and the views equal the committed ones. ``make xprop``, ``make
scan-tile`` and ``make tile-checks`` pass. Whole sign-off with the
window (``-j 4``, ``build/signoff/ltm_tile``)::

   PASS  power        3 of 3 items passed, 1362 s
   PASS  ir           2 of 2 items passed, 1432 s
   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 15.832, recorded as 15.25 (within 0.305)

The record failed only on the new power, so the run was repeated with
``--record``, which renewed ``runs/signoff.csv``::

   SIGNOFF PASS ltm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run
     - Peak workload
   * - power at TT
     - 15.23 mW
     - 15.83 mW
   * - drop, VDD
     - 0.343%
     - 0.343% (2.40 mV at ``clkbuf_leaf_236_clk_core_regs``)
   * - drop, VSS
     - 0.389%
     - 0.389% (2.72 mV at ``clkbuf_5_20__f_clk_core_regs``)

The sweep draws only 4% more than the whole run, not the 20.5 mW that
the run record *Top early static IR drop* reckoned if all of the energy
fell in the sweep: the set-up and read-back keep the tree and counters
running too. The worst drop stays at the same two clock buffers to five
digits, since the tree's current is the same in every cycle. Timing,
area and wire figures equal those above.
