Top flat timing
===============

``make -f flow/top/top.mk flat TOP_WORK=build/top_run6
TILE_ODB=build/top_tile_snapshot/6_final.odb`` writes each level's netlist and
placement parasitics (``flow/timing/write_views.tcl``), then times the parent
of run 6 with all eight tile copies read from the tile's own netlist in
``sta`` (``flow/timing/flat.tcl``), at SS with the functional mode's
constraints. The tile is its routed database, with its parasitics estimated
from placement like the parent's. Both levels' clocks are ideal, because the
parent has no clock tree yet.

Worst slack by tile and interface (ps), from
``build/top_run6/flat/inner_edge_ss.txt``:

.. list-table::
   :header-rows: 1

   * - Tile
     - ``res_`` out
     - ``cfg_`` out
     - ``cfg_`` in
     - ``dwl_`` in
     - worst hold
   * - T0
     - 295.1
     - 49.2
     - -1,371.8
     - 437.8
     - 117.2
   * - T1
     - 389.1
     - 150.7
     - -857.6
     - 582.5
     - 72.6
   * - T2
     - 343.9
     - 247.1
     - -419.4
     - 611.4
     - 71.2
   * - T3
     - 408.5
     - 349.0
     - -34.2
     - 610.1
     - 72.4
   * - T4
     - 516.3
     - 266.1
     - -83.6
     - 611.2
     - 72.5
   * - T5
     - 414.8
     - 163.3
     - -487.2
     - 607.8
     - 80.0
   * - T6
     - 421.4
     - 66.4
     - -948.7
     - 610.5
     - 71.5
   * - T7
     - 310.7
     - -35.6
     - -1,548.4
     - 464.5
     - 85.2

The script fails (exit code 1) on the nine failing setup figures. Results
reach the parent with 295 ps or more to spare, and the dwell commands reach
the tiles with 438 ps or more. Every ``cfg_`` write misses, worse the farther
the tile: the parent's ``cfg_`` output registers stand near the controller in
the middle of the center block, and their wires run up to about 900 um to T0
and T7. T7's read data back (``cfg_rvalid``) misses by 36 ps. The plan's
fallback, one register each way in the corridor, would put each tile's
``cfg_`` path within reach of one cycle.

The same run on the placement of run 4 gave ``cfg_`` in slacks between -7.5
(T3) and -1,271.4 ps (T7), with the same paths worst.

With the clock tree, on the latest placement
--------------------------------------------

``flow/timing/flat.tcl`` now reads the constraints with the tree built and
the clocks propagated, at a corner of choice. It ran in ``func`` at SS and
at FF on the top of RTL dce6129 with its clock tree (``build/top_route``,
the database written after setup repair and before hold repair, timed with
placement parasitics) and the routed tile's netlist and extracted SPEF for
every copy (output ``build/top_r11_flat``). Worst slack of each group over
the eight tiles, in ps:

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``res_`` out of the tiles
     - +103.0 (T0)
     - -185.7 (T4)
     - +378.4 (T0)
     - -219.7 (T4)
   * - ``cfg_rdata``, ``cfg_rvalid`` out
     - -83.5 (T7)
     - -106.7 (T6)
     - +202.1 (T7)
     - -133.2 (T3)
   * - ``cfg_`` into the tiles
     - +26.1 (T1)
     - -93.9 (T5)
     - +279.2 (T1)
     - -137.6 (T5)
   * - ``dwl_`` into the tiles
     - +292.1 (T7)
     - -62.0 (T2)
     - +506.2 (T6)
     - -103.5 (T2)

The script exits 1 with 15 failing figures at SS and 19 at FF. The corridor
registers brought every ``cfg_`` write into the tiles within reach (it was
-1,548 ps at T7 on the first placement), and only T7's read data back
misses setup at SS. The hold misses are those of a tree whose branches
drift apart at FF (see *Top clock tree and routing*), before hold repair.
