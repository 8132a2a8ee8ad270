Scan flush
==========

``make scan-tile`` writes the netlist of a tile database, builds cell models
from the typical Liberty of the LVT and SLVT cells (the clock gates have a
model of their own, since Liberty gives them no function), and shifts a
pseudo-random pattern through the four chains in Icarus with ``scan_en`` at 1.
For each chain the bench finds the delay and polarity at which ``scan_out``
repeats ``scan_in``. Both must match the stitch report: the delay is the
chain's register count and the output is inverted when that count is odd,
since every SDFH stage inverts. The make rule also requires that every scan
flop of the netlist is in the report.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - tile ``3_place.odb``, flow of commit 07b3ab3's tile RTL (run of 18:43)
     - ``SCAN PASS``, chains of 990, 991, 990 and 991 registers; 3 min 27 s
   * - same netlist with the scan input of one flop of chain 1 tied low
     - ``SCAN FAIL chain 1: scan_out never repeats scan_in``

The second row is the bench seen failing on a bad input.

``make scan-top`` runs the same bench on the top's netlist together with the
tile's. Both netlists are written without taps, fill and decaps, tile t's
chain k is the top's chain 4t+k, and the parent's own chains are 32 to 35 on
``clk_core`` and 36 on ``clk_apb``. The SRAMs hold no scan register and are
given ports only.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - top ``3_4_place_resized.odb`` of ``build/top_td`` (RTL de52072) with the
       routed tile of ``build/top_route_r6/tile_views``
     - ``SCAN PASS``: 32 tile chains of 990 and 991 registers, the parent's
       core chains of 1,491, 1,491, 1,491 and 1,492 and its APB chain of 104;
       55 minutes in Icarus

   * - top ``3_place.odb`` of ``build/top_r11`` (RTL dce6129) with the routed
       tile of ``build/tile``
     - ``SCAN PASS``: the 32 tile chains as above, the parent's core chains of
       1,644, 1,644, 1,644 and 1,645 and its APB chain of 104; 58 minutes
   * - the same netlists, with the combined report one register short in
       chain 33 (``build/scan_bad``)
     - ``SCAN FAIL chain 33: delay 1644, inverted 0, the report holds 1643
       registers``

   * - routed top ``6_final.odb`` of ``build/top_grt4`` (RTL dce6129) with
       the routed tile of ``build/top_grt4/tile_views``
     - ``SCAN PASS``: the 32 tile chains of 990 and 991 registers, the
       parent's core chains of 1,644, 1,644, 1,644 and 1,645 and its APB
       chain of 104; about 58 minutes

   * - routed top ``6_final.odb`` of ``build/top_route`` (fifth machine,
       RTL dce6129, flow 0c23f66) with the routed tile of
       ``build/top_route/tile_views``
     - ``SCAN PASS``: the 32 tile chains of 990 and 991 registers, the
       parent's core chains of 1,644, 1,644, 1,644 and 1,645 and its APB
       chain of 104; about 33 minutes (``make scan-top``, beside the ECO
       router)
   * - routed top ``6_final.odb`` of ``build/top_route_vt_eco`` (the second
       timing ECO, flow 8fedd3b) with the same tile
     - ``SCAN PASS``: the same 37 chains and counts (``make scan-top
       TOP_SCAN_WORK=build/top_route_vt_eco``)
   * - routed top ``6_final.odb`` of ``build/top_route_eco5_vt2`` (the
       fifth timing ECO and its swaps, flow ec51d36) with the same tile
     - ``SCAN PASS``: the same 37 chains and counts, 30 minutes
   * - routed top ``6_final.odb`` of ``build/top_route_eco5_vt3`` (the
       layout of record, flow c210cfb) with the same tile
     - ``SCAN PASS``: the same 37 chains and counts, 32 minutes

The third of the top's rows is its flush seen failing on a bad input. The
routed top's run was ``make scan-top TOP_SCAN_WORK=build/top_grt4``, with
the placement's chain report copied into that folder (the route's seed now
copies it).
