Runs
====

Each run that decided something, with the stage it reached. Slack is setup at
SS and hold at FF unless a record says otherwise. Placement figures use
placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area, utilization
     - Record
   * - tile base, second netlist
     - ``ltm_tile``
     - 07b3ab3
     - detailed placement
     - +66.3
     - 0
     - +7.1 (SS)
     - --
     - --
     - 3,990.8 um2, 56.9%
     - *Tile synthesis and placement*
   * - tile base, routed
     - ``ltm_tile``
     - 07b3ab3
     - GDS, whole sign-off
     - +20.2 (sign-off, SS)
     - 0
     - +10.6 (sign-off, FF)
     - 0
     - 0
     - 4,403.5 um2, 63.1%
     - *Tile clock tree, routing and sign-off*
   * - top run 6
     - ``ltm_top``
     - 1261e83
     - detailed placement
     - -1,409.0
     - -915,743
     - --
     - 1,196 (global route estimate)
     - --
     - 58,365 placed, 1950.48 x 69.66 um
     - *Top floorplan and placement*
   * - tile base, smaller tree buffers
     - ``ltm_tile``
     - 07b3ab3 (flow 55363b3)
     - GDS, whole sign-off, SIGNOFF PASS
     - +30.3 (sign-off, SS)
     - 0
     - +10.2 (sign-off, FF)
     - 0
     - 0
     - 4,290 um2, 61%
     - *Tile sign-off with the smaller clock buffers*
   * - top ``build/top_r7``
     - ``ltm_top``
     - 0200808
     - detailed placement
     - -723.3
     - -32,999
     - --
     - --
     - --
     - 57,599 placed
     - *Top placement with local copies of the broadcasts*
   * - top ``build/top_r10``
     - ``ltm_top``
     - 931191c
     - detailed placement
     - -169.2
     - -1,918
     - --
     - --
     - --
     - 57,829 placed
     - *Top placement with local copies of the broadcasts*
   * - top ``build/top_r11``
     - ``ltm_top``
     - dce6129
     - detailed placement
     - +0.9
     - 0
     - --
     - --
     - --
     - 57,463 placed, 1950.534 x 69.660 um
     - *Top placement with local copies of the broadcasts*
   * - top ``build/top_route``, trunk and useful skew
     - ``ltm_top``
     - dce6129 (flow e660132)
     - clock tree
     - -58.1
     - -336
     - +10.1 (SS and FF, placement parasitics)
     - --
     - --
     - 7,572 hold buffers
     - *Top clock tree and routing*
   * - top ``build/top_route``, stock layers
     - ``ltm_top``
     - dce6129 (flow e660132)
     - global route
     - -336.0
     - -34,208
     - -84.0
     - 0
     - --
     - 1,103,173 um
     - *Top clock tree and routing*
   * - top ``build/top_grt2``, layers by resistance, clock from M5
     - ``ltm_top``
     - dce6129 (flow eb05e7a)
     - global route, no repair
     - -65.1
     - -3,871
     - +7.6
     - 0
     - --
     - 1,055,876 um
     - *Top clock tree and routing*
   * - top ``build/top_grt4``, layers by resistance, repair
     - ``ltm_top``
     - dce6129 (flow eb05e7a)
     - global route, repaired
     - -7.3
     - -11
     - +15.0
     - 0
     - --
     - 1,055,876 um before repair; 475 buffers added
     - *Top clock tree and routing*
   * - top ``build/top_route``, stock layers
     - ``ltm_top``
     - dce6129 (flow e660132)
     - detailed route, stopped in iteration 7
     - --
     - --
     - --
     - --
     - 461 (iteration 6)
     - --
     - *Top clock tree and routing*
   * - top ``build/top_grt4``, edge pins moved, detailed route
     - ``ltm_top``
     - dce6129 (flow a8bdd4c)
     - routed, GDS; whole sign-off ``build/top_so_full``
     - -90.7 (sign-off, SS)
     - -1,955
     - -7.9 (sign-off, FF)
     - 0
     - 2 (router's final report)
     - 944,497 um; 619,693 vias
     - *Top clock tree and routing*, *Top sign-off*
   * - top ``build/top_grt4_links2``, band rail's links, routed tile's views
     - ``ltm_top``
     - dce6129 (flow f6c22f3)
     - routed, GDS; whole sign-off ``build/top_so_links2``
     - -119.6 (sign-off, SS)
     - -2,767
     - -12.5 (sign-off, FF)
     - 0
     - 2 (router's final report, as ``build/top_grt4``)
     - as ``build/top_grt4``; 359 M3 links added
     - *Top sign-off*, *Top early static IR drop*
   * - top ``build/top_grt4_eco``, timing ECO, old views
     - ``ltm_top``
     - dce6129 (flow a821343)
     - detailed route stopped in iteration 2 (DRT-1231)
     - +5.3 (ECO's own estimate)
     - 0
     - +5.1 (ECO's own estimate)
     - --
     - 1,168 (iteration 1)
     - 156 cells new or resized
     - *Top clock tree and routing*
   * - top ``build/top_grt4_eco``, timing ECO, routed tile's views, hold margin 10 ps
     - ``ltm_top``
     - dce6129 (flow 0ea0120)
     - detailed route stopped in iteration 2 (DRT-1231)
     - +5.0 (ECO's own estimate)
     - 0
     - +10.0 (ECO's own estimate)
     - --
     - 1,435 (iteration 2, at 80%)
     - 1,415 cells new or resized (1,239 hold buffers)
     - *Top clock tree and routing*
   * - top ``build/top_grt4_eco``, the same ECO routed anew (``eco-route ECO_ROUTE_ALL=1``)
     - ``ltm_top``
     - dce6129 (flow 87a7984)
     - detailed route, about 4 h in, stopped by the machine's shutdown; results lost
     - --
     - --
     - --
     - --
     - 8 (late iteration; 23,645, 3,006, 2,072, 114 after iterations 0 to 3)
     - as above
     - *Top clock tree and routing*
   * - tile, rebuilt on a new machine (``make tile``, whole sign-off ``build/signoff/ltm_tile``)
     - ``ltm_tile``
     - dce6129 (flow d9bad85)
     - GDS, whole sign-off: SIGNOFF PASS, 27 checks
     - +30.3 (sign-off, SS)
     - 0
     - +10.2 (sign-off, FF)
     - 0
     - 0
     - 4,264.6 um2 placed, 61.1%
     - *Tile sign-off with the smaller clock buffers*
   * - top, rebuilt on a new machine (``make top-place``, ``build/top``), views from the routed tile's SPEF
     - ``ltm_top``
     - dce6129 (flow d9bad85)
     - detailed placement
     - +1.6
     - 0
     - --
     - --
     - --
     - 57,497 placed
     - *Top clock tree and routing*
   * - top, rebuilt, tree and global route (``build/top_route``), repair margins setup 60 ps, hold 15 ps, slew 20%
     - ``ltm_top``
     - dce6129 (flow of the commit that adds this row)
     - global route with repair
     - +16.6
     - 0
     - +5.6 (SS); FF read +15.0 by a scratch script, +5.7 by ``timing_read.tcl`` on the same database (row below)
     - 0
     - --
     - 1,059,686 um of global route
     - *Top clock tree and routing*, section *Rebuild with margins on the global route's repair*
   * - tile, third machine (``make tile``, 57 minutes on 8 threads; whole sign-off ``build/signoff/ltm_tile``)
     - ``ltm_tile``
     - dce6129 (flow 2ccc708)
     - GDS, whole sign-off: SIGNOFF PASS, 27 checks
     - +30.3 (sign-off, SS)
     - 0
     - +10.2 (sign-off, FF)
     - 0
     - 0
     - 4,264.6 um2 placed, 61.1%
     - *Tile sign-off with the smaller clock buffers*, section *Rebuild on a new machine*
   * - top, third machine, from the committed views (``build/top``, ``build/top_route``)
     - ``ltm_top``
     - dce6129 (flow fa84093)
     - global route with repair, read by ``timing_read.tcl``
     - +16.6
     - 0
     - +5.55 (SS), +5.68 (FF)
     - 0
     - --
     - 57,497 placed; 1,059,686 um of global route
     - *Top clock tree and routing*, section *Third machine: the top from the committed views*
   * - top, global route with ``GRT_LAYER_ADJUSTMENTS="M2 0.6 M3 0.45"`` (``build/top_route_adj``)
     - ``ltm_top``
     - dce6129 (flow of the commit that adds this row)
     - global route, failed (``GRT-0116``)
     - --
     - --
     - --
     - 4 (M4 1, M6 3)
     - --
     - 1,174,350 um of global route
     - same
   * - top, detailed route of the rebuilt global route (``build/top_route``)
     - ``ltm_top``
     - dce6129 (flow c3f2f27)
     - GDS, whole sign-off (``build/signoff/ltm_top``): SIGNOFF FAIL, 24 passed
     - -35.5 (33 endpoints)
     - -415
     - -28.9 (FF, 108 endpoints), -15.6 (TT)
     - 0
     - 28 router shorts (M3, tile pin nets against band rail links); ``drc`` pass
     - 56,514 placed, 59.8%; 945,378 um, 626,669 vias
     - *Top clock tree and routing*, section *Detailed route of the rebuilt top*; *Top sign-off*, section *Sign-off of the detailed route*
   * - top after the ECO by threshold swaps and link removal (``build/top_route_vt``)
     - ``ltm_top``
     - dce6129 (flow f92fcb9)
     - GDS, whole sign-off (``build/signoff/ltm_top_vt``): SIGNOFF FAIL, 26 passed, failed ``levels`` only
     - -10.3 (1 endpoint)
     - -10.3
     - -19.5 (FF, 14 endpoints)
     - 0
     - 0 router violations; ``drc`` pass
     - 56,514 placed; 895 swaps
     - *Top clock tree and routing*, section *ECO by threshold swaps*; *Top sign-off*, section *Sign-off after the ECO*
   * - top, fifth machine, ``make signoff`` from a clean checkout (``build/top_route``)
     - ``ltm_top``
     - dce6129 (flow 0c23f66)
     - GDS, whole sign-off (``build/signoff/ltm_top``): SIGNOFF FAIL, 26 passed; failed ``routing`` (pending row with nothing under it), ``electrical`` (9 slew pins), ``record``
     - -34.2 (31 endpoints)
     - -409
     - -29.2 (FF, 107 endpoints), -16.0 (TT)
     - 0
     - 0 router violations; ``drc`` pass
     - 56,514 instances; 626,755 vias
     - *Top clock tree and routing*, section *Fifth machine: make signoff end to end, and the timing ECO again*
   * - top, fifth machine, threshold swaps and second timing ECO (``build/top_route_vt_eco``)
     - ``ltm_top``
     - dce6129 (flow 8fedd3b)
     - GDS, whole sign-off (``build/signoff/ltm_top_eco``): SIGNOFF OPEN, 28 passed, open ``slack`` only
     - -61.1 (5 endpoints)
     - -148.5
     - -15.5 (FF, 73 endpoints), -8.9 (TT, 35)
     - 0
     - 0 router violations; ``drc`` pass
     - 56,671 instances; 946,024 um, 628,726 vias
     - same
   * - top, fifth machine, fifth timing ECO by named edits (``build/top_route_eco5``, from ``build/top_route_vt_eco4``)
     - ``ltm_top``
     - dce6129 (flow ec51d36)
     - GDS, partial sign-off (``--only parasitics,slack,electrical``)
     - -4.0 (2 endpoints)
     - -7.3
     - -9.7 (FF, 13 endpoints)
     - 0
     - 0 router violations
     - 56,657 instances; 945,837 um, 628,607 vias
     - *Top clock tree and routing*, section *Fifth machine, next session: named edits and swaps to sign-off*
   * - top, fifth machine, threshold swaps and named swaps (``build/top_route_eco5_vt2``)
     - ``ltm_top``
     - dce6129 (flow ec51d36)
     - GDS, whole sign-off (``build/signoff/ltm_top_eco5``): SIGNOFF PASS, 29 passed
     - +2.3
     - 0
     - +1.4 (FF)
     - 0
     - 0 router violations; ``drc`` pass
     - 56,657 instances; 138 swaps
     - same
   * - top, fifth machine, layout of record (``build/top_route_eco5_vt3``)
     - ``ltm_top``
     - dce6129 (flow c210cfb)
     - GDS, whole sign-off (``build/signoff/ltm_top_eco5vt3``, ``--record``): SIGNOFF PASS, 29 passed; flat timing passes
     - +2.3
     - 0
     - +1.4 (FF), +11.3 (TT)
     - 0
     - 0 router violations; ``drc`` pass
     - 56,657 instances; 945,837 um, 628,607 vias
     - same
   * - CI in a clean clone (``.ci/run``), floorplan and scan checks on the tile's global placement and the top's early floorplan; 13 min 27 s, rc 0
     - ``ltm_tile``, ``ltm_top``
     - dce6129 (flow of the commit that adds this row)
     - tile global placement; top floorplan
     - --
     - --
     - --
     - --
     - --
     - tile 29,614 instances, 56.85%; top 36,418 instances, SLVT 13.4%
     - *Tile synthesis and placement*, section *Floorplan and scan checks in CI*
   * - tile, sixth machine, sign-off over the peak workload (``build/signoff/ltm_tile``, ``--record``)
     - ``ltm_tile``
     - dce6129 (flow of the commit that adds this row)
     - GDS, whole sign-off: SIGNOFF PASS, 26 passed; 15.83 mW, drop 0.389%
     - +30.3
     - 0
     - +10.2 (FF)
     - 0
     - 0 router violations; ``drc`` pass
     - 4,264.6 um2 of cells, 61.1% routed
     - *Tile sign-off with the smaller clock buffers*, section *Power over the peak workload*; *Hand-off views*
   * - top, sixth machine, power and drop at the peak workload on the route before the timing ECOs (``build/signoff/top_route_peak``, ``--only power,ir``)
     - ``ltm_top``
     - dce6129 (flow 4d3db7e)
     - routed, partial sign-off: ``power`` and ``ir`` pass; 245.46 mW, drop VDD 1.135%, VSS 1.369%
     - --
     - --
     - --
     - 0
     - 0 router violations
     - --
     - *Top early static IR drop*, section *Routed top at the peak workload*; ``runs/top_ir_peak.txt``
   * - top, sixth machine, layout of record (``build/top_route_eco5_vt3``, ``make top-eco``), whole sign-off at the peak workload (``build/signoff/ltm_top``, ``--record``)
     - ``ltm_top``
     - dce6129 (flow f6481aa)
     - GDS, whole sign-off: SIGNOFF PASS, 29 passed; 245.46 mW, drop VDD 1.135%, VSS 1.369%; flat timing, drop report, checks and scan flush pass
     - +2.27
     - 0
     - +1.37 (FF), +11.3 (TT)
     - 0
     - 0 router violations; ``drc`` pass
     - 56,657 instances; 945,837 um, 628,607 vias
     - *Top clock tree and routing*, section *Sixth machine: the timing ECO chain*; *Top early static IR drop*, section *Layout of record at the peak workload*; ``runs/top_signoff_route.txt``, ``runs/top_ir_record.txt``
   * - hand-off of both levels, one SDC for each mode and corner (``make handoff``)
     - ``ltm_tile``, ``ltm_top``
     - dce6129 (flow of the commit that adds this row)
     - hand-off views; the copies time each layout as the originals and as sign-off do
     - +2.27 (top), +30.26 (tile)
     - 0
     - +1.37 (top, FF), +10.16 (tile, FF)
     - --
     - --
     - --
     - *Hand-off views*, section *Sixth machine: one corner a session*
