Tile synthesis and placement
============================

The tile was synthesized at ``PATTERN_CLASSES`` = 4 and taken through
placement in the flow's ``base`` variant, with ``NUM_CORES=8``. The scan swap
ran after the floorplan and the four chains were stitched after global
placement. Timing below is from ``flow/common/report_timing.tcl`` on
``3_place.odb``, at the SS corner alone with placement parasitics and ideal
clocks, against the flow's constraints.

The netlist was synthesized twice, because the tile's RTL changed between the
first placement and the clock tree. Both runs met the placement target, and
the figures below are from the second.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - First netlist
     - Second netlist
   * - cells
     - 29,305
     - 29,637
   * - cell area
     - 3,689.8 um2
     - 3,729.0 um2
   * - SLVT cells
     - 4,087 (13.9%)
     - 4,489 (15.1%)
   * - flip-flops, clock gates
     - 3,962, 16
     - 3,962, 16

Floorplan
---------

The outline script sizes the core from the netlist's area with every flop at
its scan twin's area and a buffer at each signal port::

   outline: cell area 4071.5 um2 with scan and port buffers, core 120.37 x 58.32 um, die 0 0 121.446 60.480

The die is 121.446 by 60.480 um (2.008 to 1). Global placement removes the
synthesis buffers before it sizes again, so the placed area came out 2% below
the estimate and utilization 1.1 points below the specification's 58%.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Kind
     - Instances
     - Area (um2)
   * - logic
     - 21,520
     - 2,328.3
   * - inverters
     - 2,119
     - 93.9
   * - buffers (ports and repair)
     - 1,129
     - 93.0
   * - scan flip-flops
     - 3,962
     - 1,446.1
   * - clock gates
     - 16
     - 4.2
   * - taps
     - 868
     - 25.3
   * - total
     - 29,614
     - 3,990.8

Utilization is 56.9% of the 120.366 by 58.320 um core. SLVT cells are 2,940
of 29,614 instances (9.9%). The chains hold 990, 991, 990 and 991 flops.

The report's worst paths at SS::

   setup wns 66.3 ps, tns 0.0 ps, failing endpoints 0
   hold wns 7.1 ps

   slack_ps depth startpoint endpoint
       66.3    16 g_lane[4].u_rx_lane.snapshot_class[17]$_SDFF_PN0_/QN res_data[29]$_SDFFE_PN0P_/D
       66.7     0 u_result_stream.previous_total[78]$_SDFFE_PN0P_/QN scan_out[3]
       73.1     0 res_valid$_SDFFE_PN0P_/QN res_valid

The worst internal path is the result stream's selection of a snapshot count
into ``res_data`` (16 cells). The next ones are the inner-edge outputs, which
have 230 ps inside the tile. No change was needed for the placement target of
-44 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS
     - TNS
     - Utilization
   * - first netlist
     - +42.5 ps (``scan_out[3]``)
     - 0
     - 56.9%
   * - second netlist
     - +66.3 ps (``res_data[29]``)
     - 0
     - 56.9%

The cells are spread evenly over the core, with no empty region and no dense
cluster at the pin edges.

.. image:: tile_placed.png

Checks
------

``flow/checks/tile_floorplan.tcl`` passed on the placed database::

   utilization 56.9%, core 120.37 x 58.32 um, die 121.45 x 60.48 um
   M6 straps cover 10.4% of the tile
   scan chains of 990 991 990 991 flops, 3962 scan flops
   tile floorplan: pass

The check was seen to fail on a copy of the database in which the pin of
``fe_rx_data[40]`` was moved to the inner edge::

   FAIL front-end port fe_rx_data[40] is not on the outer edge

``signoff run signoff/ltm_tile.toml --early`` on the placed database gave
SIGNOFF PARTIAL, with lock, placement (taps), exceptions, constrained and sdc
passing. The early run does not judge slack, clocks or anything after
placement.

Floorplan and scan checks in CI
-------------------------------

CI now holds the tile's global placement (``3_3_place_gp.odb``) to
``flow/checks/tile_floorplan.tcl`` at the end of ``make tile-gp``, and
``make early`` floorplans the top from its early netlist and runs
``flow/checks/top_floorplan.tcl`` on that floorplan. A failing check fails
CI.

The tile's chains are stitched by ``flow/common/scan_stitch.tcl`` as the
global placement's last hook, before the flow writes ``3_3_place_gp.odb``,
so they are judged there in full. Utilization reads the same as on the
detailed placement, because timing-driven global placement keeps its
repair's buffers and the later repair added none: 29,614 instances and
56.85% on ``3_3_place_gp.odb``, ``3_4_place_resized.odb`` and
``3_place.odb``. Pins, straps, chains and the SLVT share also read the same.

.. list-table::
   :header-rows: 1

   * - Check in CI
     - Before
     - After
   * - tile
     - constraints, macros and supplies (``placed_flow.tcl``)
     - also utilization, outline, pin edges, order and layers, straps, chains,
       SLVT share and the settings, on the global placement
   * - top
     - none
     - strip, channels, tiles, SRAM placement and orientation, pins, supply
       layers, SLVT share and the settings, on the early floorplan

Nothing is routed on either database, and nothing but taps and ties is
placed on the top's floorplan. Each check now prints what it could not
judge for that reason. The tile's check on ``3_place.odb`` in ``make
signoff`` prints the same wire line, so the tile's wires are held to M5 by
its ``MAX_ROUTING_LAYER`` setting and sign-off's ``top_layer`` limit, not by
a wire check. CI run of the clean clone
(``.ci/run``, ``make -j5 ci``, rc 0 in 13 min 27 s)::

   utilization 56.9%, core 120.37 x 58.32 um, die 121.45 x 60.48 um
   signal wire layers not judged: no signal net is routed
   scan chains of 990 991 990 991 flops, 3962 scan flops
   SLVT 2940 of 28746 instances, 10.2%
   tile floorplan: pass

   scan chains not judged beyond SCAN_CHAINS: the top's scan flush traces them
   strip 1950.53 x 69.66 um, aspect 28.0
   ports: 5073 on the front-end edge, 175 on the adapter edge
   front-end band not judged: no logic cell is placed
   signal wire layers not judged: no signal net is routed
   SLVT 4887 of 36418 instances, 13.4%
   top floorplan: all checks passed

The top's floorplan took 85 s by the flow's own stage times, after the
early synthesis. The flow was CI's last job: the top's mutants ended at
703 s, the top's early sign-off at about 711 s and its floorplan check at
807 s. The top's global placement of the early netlist took 1,581 s on four
threads, too long for CI, so CI holds the top at its floorplan. On that
placement the check passed with 5,072 port cells in the band and SLVT 3,123
of 44,323 instances (7.0%).

The keep-outs were added to both checks afterwards. The tile's check
holds every port 2 um clear of the die's corners, besides its M5 straps'
clearance of the pin slots. The top's check holds a halo of ``SRAM_HALO``
(1.5 um) on every side of each SRAM, with no logic cell in it once cells
are placed, and a placement blockage over the top row under the
adapter's ports. The tiles carry no halo, and the channel check spaces
them. On CI's databases of this machine (``make NUM_CORES=4 early``)::

   keep-outs: SRAM halos of 1.5 um, top row clear under the adapter's ports
   top floorplan: all checks passed

The same checks pass on the placed top (``build/top``'s ``3_place.odb``).
The probe ``tests/floorplan/bad_inputs.tcl`` gained three bad inputs, each
failing as expected::

   FAIL port fe_rx_data[0] is within 2 um of a corner
   FAIL bank 0 SRAM has no halo
   FAIL no placement blockage covers the top row under the adapter's ports

The top's chains are traced only by ``make scan-top``.

A clone outside the repository with ``SCAN_CHAINS = clk_core 0 3`` in
``flow/tile/config.mk`` ran ``make NUM_CORES=4 tile-gp``. The flow stitched
three chains, the flow's own check still read ``PLACED_FLOW PASS``, and the
floorplan check stopped the target::

   FAIL setting SCAN_CHAINS does not ask for four chains
   FAIL chain 3 breaks after 0 flops
   FAIL chain 3 mixes clocks
   scan chains of 1320 1321 1321 0 flops, 3962 scan flops
   tile floorplan: 3 failures
   make: *** [Makefile:54: tile-gp] Error 1

The clock line was a side effect of a chain with no flops. The check now
says ``FAIL chain N holds no flop`` there, and the probe holds it with a
bad input of its own (a tile's ``scan_out[1]`` joined to ``scan_in[1]``'s
net; ``tclsh tests/floorplan/bad_inputs.tcl`` on this machine's CI
databases, 36 s, ``probe: pass``)::

   FAIL chain 1 holds no flop
   FAIL the chains hold 2971 of 3962 scan flops

The probe
``tests/floorplan/bad_inputs.tcl`` builds bad inputs outside the repository
from CI's databases and passes when both checks pass on those databases and
fail on each bad input::

   FAIL front-end port fe_rx_data[40] is not on the outer edge
   FAIL chain 2 breaks after 500 flops
   FAIL the chains hold 3472 of 3962 scan flops
   FAIL setting MAX_ROUTING_LAYER is not M7
   FAIL bank 0 SRAM is R0, not MY
   probe: pass
