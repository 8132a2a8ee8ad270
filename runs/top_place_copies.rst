Top placement with local copies of the broadcasts
=================================================

The placement after the corridor registers (see *Top placement after the
parent's timing changes*) still missed by 918 ps, on paths that combined
signals from the middle of the center block with each tile's part of the
gradient controller in one cycle. Four RTL changes followed, each judged at
placement with ``make -f flow/top/top.mk place`` and ``report`` in a work
folder of its own, timing read on ``3_place.odb`` with placement parasitics
and ideal clocks at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Change
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - ``build/top_r7``
     - 0200808
     - each tile's part of the controller works from registered copies of the
       sign word, phase and APB beat, and reports from registers
     - -723.3
     - -32,999
     - ``core_ready`` through every tile's sign detection to the banks' write
       counts
   * - ``build/top_r9``
     - e902faf
     - ready copied next to each tile's result inputs, write counts cleared
       after a dwell's last merge, settled flags gathered in a register
     - -756.8
     - -7,441
     - a tile's sign detection to the ABSORB counter, about 900 um
   * - ``build/top_r10``
     - 931191c
     - sign arrival to the center through two registers
     - -169.2
     - -1,918
     - the controller's copy of the APB address to a tile's code copies
   * - ``build/top_r11``
     - dce6129
     - each tile's copies kept apart from synthesis
     - +0.9
     - 0
     - reset leaf of the scheduler to a tile's dwell registers

In ``build/top_r10`` the worst paths started at a copy that synthesis had
merged across the eight tiles: registers with the same input and no reset
(the APB beat's address, data and write flag in the controller, and ready in
the collector) were one set serving the whole strip. Those copies now carry
``keep``, as the dwell registers' copies already did, and the synthesized
netlist of ``build/top_r11`` holds eight of each.

The failing endpoints of ``build/top_r7`` (71) were all on two paths, and
those of ``build/top_r9`` on one. Each run's worst endpoints by start and end
register were listed from ``find_timing_paths`` in a session of the flow.

``build/top_r11`` meets the placement target of -44 ps at SS. Its nearest
paths are the scheduler's reset leaf to the dwell registers' copies
(+0.9 ps), the collector's sign word to its pair sums (+3.7 ps) and a map
bank's state to the CSR's answer (+7.3 ps). Its instances by kind
(``make -f flow/top/top.mk report``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Instances
     - Area (um2)
   * - logic
     - 34,146
     - 5,076.7
   * - port buffers
     - 5,244
     - 384.1
   * - repeaters
     - 5,163
     - 540.2
   * - hold buffers
     - 0
     - 0
   * - taps
     - 12,910
     - 376.5
   * - placed, macros aside
     - 57,463
     -
   * - macros (8 tiles, 20 SRAMs)
     - 28
     - 72,805.2

All 5,072 front-end port buffers lie in the band below the tiles. The die is
1950.534 x 69.660 um (28.0:1): the tiles now sit on multiples of 0.432 um,
which widens the channels to 5.130 um, and the tap cell under the adapter
pins' keep-out is gone, so that detailed placement passed.

.. image:: top_placed.png

The picture is ``make -f flow/top/top.mk picture TOP_WORK=build/top_r11``.

``flow/checks/top_floorplan.tcl`` passed on this placement: strip
1950.53 x 69.66 um (28.0), channels of 5.13 um between neighbouring tiles, a
center block of 948.19 um, 5,073 ports on the front-end edge and 175 on the
adapter edge, all 5,072 front-end port buffers in the band, and an SLVT share
of 7.1% (3,154 of 44,553 instances).
