# lampung-ltm

lampung-ltm is the link-training and eye-margin subsystem of a vector-signaling
chiplet PHY, implemented in ASAP7 at 1.125 GHz. Eight hardened tiles
(`ltm_tile`), one for each group of six die-to-die wires, generate PRBS31 or
5b6w codeword-walk patterns, check the received data and monitor words of five
comparators, and count bit errors and monitor disagreements by pattern class.
The parent (`ltm_top`) trains the front-end skew, equalization and offset codes
by sign-sign steps, merges eye maps into twenty 256x64 SRAMs, and serves them
over APB. The subsystem lies in a strip about 28:1 between the analog front end
and the die-to-die adapter.

![The placed strip, folded into four rows: tiles T0 to T3, the center block with its twenty SRAMs in mirrored pairs, tiles T4 to T7](runs/top_placed.png)

The picture is the placement of the top at RTL commit dce6129, rebuilt
from a clean checkout (run `build/top`, flow 66138a9, run record *Top
clock tree and routing*, section *Fourth machine*; the fifth machine's
placement has the same counts), folded into four rows of about 490 um
each. The routed strip, drawn the same way, is `runs/top_routed.png` (run
`build/top_route_eco5_vt3`, the layout of record, flow c210cfb, fifth
machine).

## Targets

Figures name the run record in `runs/` that holds them and the commit of the
RTL or flow they were made from. Placement figures use placement parasitics
and ideal clocks, and the top's figures rest on the tile's abstract views and
on the typical-only SRAM model, so they are estimates. The routed top's
rows come from the fifth machine: the layout of record
`build/top_route_eco5_vt3` (the route `build/top_route` of `make signoff`,
flow 0c23f66, after the timing ECOs of `flow/top/eco_chain.mk`, last flow
c210cfb), judged by a whole `signoff run` (`build/signoff/ltm_top_eco5vt3`);
figures of the route before the ECOs name `build/top_route`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 26 passed with power over the peak workload (sixth machine, `build/signoff/ltm_tile`, `--record`, flow 7821bf6); before that 27 passed with the same timing figures on each new machine from a clean checkout, last inside `make signoff` on the fifth | *Tile sign-off with the smaller clock buffers*, section *Rebuild on a new machine*; flow 55363b3, d9bad85; *Top clock tree and routing*, section *Fifth machine*, 0c23f66 |
| tile size | about 20,000 placed instances, at most 40,000 | 29,637 cells after synthesis, 29,614 placed; 27,617 at sign-off without buffers and ties | *Tile synthesis and placement* (07b3ab3), *Tile sign-off with the smaller clock buffers* |
| `PATTERN_CLASSES` | 2, 4 or 8, nearest 20,000 a tile | 4 (the sign terms need two preceding bits, so 2 is not supported) | 07b3ab3 |
| tile outline | placed area / 0.58, 2:1 | die 121.446 x 60.480 um (2.008:1), 56.9% placed, 61% routed | same |
| tile timing, 888 ps, 5% OCV | placed WNS no worse than -44 ps; sign-off slack | placed +66.3 ps; sign-off setup +30.3 ps at SS, hold +10.2 ps at FF, both modes | same |
| tile drop | 0.6% inside a tile | VDD 0.343%, VSS 0.389%, at the peak workload and before it | same; *Tile sign-off with the smaller clock buffers*, section *Power over the peak workload* |
| tile power, workload | (input to the top's drop) | 15.83 mW at TT over the sweep, the peak workload; 15.23 mW over the whole bench run before | same |
| parent size | about 13,000 placed | 34,146 logic cells, 57,463 placed with 5,244 port buffers, 5,163 repeaters, 0 hold buffers and 12,910 taps, over four times the requirements' figure (design review R5: the size is corrected from the first placement) | *Top placement with local copies of the broadcasts*, `build/top_r11`; dce6129 |
| parent size, sign-off check | at most 1.5 times the planned 26,000 cells, buffers and ties aside | 34,146 of at most 39,000 (pass), 36,414 cells after synthesis | `signoff run --only size` on `build/top_r11`'s netlist; dce6129 |
| SLVT share | at most 35% of instances | tile 10.2% placed (2,940 of 28,746), 9.5% routed; top 7.1% placed, 6.8% routed (3,846 of 56,514), 6.9% on the layout of record (3,908 of 56,657) | floorplan checks; `make -f flow/top/route_flow.mk checks` on `build/top_route` (0c23f66) and `build/top_route_eco5_vt3` (c210cfb), floorplan part passes on both |
| strip | about 28:1, channels at most 10 um | 1950.534 x 69.660 um (28.0:1), channels 5.130 um | same |
| top timing, 888 ps at SS | placed WNS no worse than -44 ps | +0.9 ps, TNS 0 (was -1,409 ps on the first placement) | same |
| top clock tree, 888 ps at SS | sign-off slack (the tree stage's own figures are estimates) | tree stage: WNS -58.1 ps, TNS -336 ps, hold +10.1 ps, 7,572 hold buffers; branches within -22.4 and +31.7 ps of the 823.9 ps target before useful skew | *Top clock tree and routing*, `build/top_route`; flow e660132 |
| top global route | no overflow (R9) | 0 overflow, 1,055,876 um; on its parasitics WNS -65.1 ps, TNS -3,871 ps, hold +7.6 ps before repair, and -7.3 ps, -11.0 ps, +15.0 ps after the flow's repair (475 buffers); rebuilt with repair margins: 0 overflow, 1,059,686 um, after repair +16.6 ps, TNS 0, hold +5.55 ps (SS) and +5.68 ps (FF) | same, `build/top_grt2` and `build/top_grt4`, flow eb05e7a; rebuilt `build/top_route`, flow fa84093 |
| top detailed route | no violations | layout of record: the fifth ECO's router (`build/top_route_eco5`) 0 violations, 945,837 um, 628,607 vias, 29 min on 14 threads; sign-off's `routing` and `drc` pass. Route before the ECOs (`build/top_route`, in `make signoff`): 0 violations, 626,755 vias, 61 min on 14 threads. Machine before: 0 violations after the rebuild; the first route's 28 link shorts were cleared by `link_clear.tcl` | *Top clock tree and routing*, sections *Fifth machine* and *Fifth machine, next session*; 0c23f66, ec51d36 |
| top sign-off, whole run | SIGNOFF PASS | fifth machine, with power over the whole bench run: **SIGNOFF PASS**, 29 passed (not applicable: `frozen`, `antenna`, `rebuilt`, `faults`, `record`), on the layout of record (`build/signoff/ltm_top_eco5vt3`, `--record`, c210cfb) and on the layout before its last swap (`build/signoff/ltm_top_eco5`, ec51d36). Before the ECOs (`build/signoff/ltm_top`, inside `make signoff`, 0c23f66): SIGNOFF FAIL, 26 passed | *Top clock tree and routing*, section *Fifth machine, next session*; `runs/top_signoff_route.txt` |
| top timing, routed, 888 ps | sign-off slack | layout of record, both modes: setup at SS +2.3 ps in `func` (`clock_gate_1_12`'s enable; +678.6 ps in `shift`), TNS 0; hold at FF +1.4 ps (`u_bank_9.sram_address[4]`), at TT +11.3 ps, at SS +15.3 ps; no pin over a slew limit; clock skew 205 ps, port skew 28.9 ps. Route before the ECOs (`build/top_route`): setup -34.2 ps (31 endpoints, TNS -409 ps), hold at FF -29.2 ps (107), at TT -16.0 ps (15), 9 slew pins | same |
| tile-to-parent paths, flat | positive slack | layout of record (`build/top_route_eco5_vt3_flat`): every check passes in both modes at SS and FF; worst `cfg_` setup +1.6 ps at SS (T1's `cfg_rdata[9]`), worst hold +7.5 ps at FF (T6's `res_data[2]`). Route before the ECOs (`build/top_route_flat`): four tiles' `cfg_` returns miss setup at SS, worst T1 -32.8 ps | same |
| static IR, top share | 1.8% per rail at the peak workload's power | at the peak workload, on the sixth machine's route before the timing ECOs (`build/top_route`, `signoff run --only power,ir`, `build/signoff/top_route_peak`, flow 4d3db7e): power 245.46 mW (tiles 8 x 15.83 mW, SRAMs 20 x 5 mW), VDD 1.135% (7.94 mV), VSS 1.369% (9.58 mV), both pass; own drop report: worst tile T2 at 1.369% (VSS), worst SRAM `u_bank_19` at 0.607% (VSS), no failure. Not yet run on the layout of record at that workload. Fifth machine's layout of record at the whole bench run's power with the SRAMs at Liberty (203.62 mW): VDD 1.09%, VSS 1.32% | *Top early static IR drop*, section *Routed top at the peak workload*; `runs/top_ir_peak.txt` |
| absorption | at most 96 cycles | 27 cycles | bench, workload run; dce6129 |
| settings loop | at most 9 cycles | 8 cycles | bench, train run; dce6129 |
| bench | BENCH PASS, under 40 s | 10 runs pass, about 33 s | bench at both levels; 9f66867 |
| mutants | 26 of 30 and 14 of 20 | top 30 of 30 and 18 of 20; tile 30 of 30 and 20 of 20 | `make -j5 ci` on a clean clone of 29554d3 (RTL dce6129) |
| coverage | 90% of lines and branches | 98.4% of lines, 95.6% of branches | same |
| scan flush | every chain | tile: 4 chains pass; top: all 37 chains pass on the layout of record (`make scan-top TOP_SCAN_WORK=build/top_route_eco5_vt3`) and on the layouts before it (`build/top_route_eco5_vt2`, `build/top_route_vt_eco`, `build/top_route`) | *Scan flush*; c210cfb |

## Status

**`ltm_tile` is signed off: SIGNOFF PASS, 26 passed, with power counted
over the peak workload** (sixth machine, `build/signoff/ltm_tile`,
`--record`, flow 7821bf6; run record *Tile sign-off with the smaller clock
buffers*, section *Power over the peak workload*). **`ltm_top` read
SIGNOFF PASS on the fifth machine, but that run counted power over the
whole bench run and each SRAM at its Liberty 3.16 mW, below the specified
peak. Its layout of record was lost with that machine. The sixth machine
has routed `build/top_route` again (0 violations) and run the first two
of the timing ECOs of `make top-eco` (`build/top_route_vt`,
`build/top_route_vt_eco4`) and the named-edit ECO (`build/top_route_eco5`,
0 router violations, 945,837 um, 628,607 vias), each with the fifth
machine's counts; three threshold-swap steps follow it. So the top is not
signed off at the peak workload yet, and its hand-off has not been built
from the layout of record.**

- Peak workload: sign-off's power counts from the sweep's start to its
  end (`workload_start_ns` to `workload_end_ns`, 1,126 to 67,545 ns) at
  both levels, and each SRAM at 5 mW in all (`macro_mw` 1.84 mW over its
  Liberty clock and leakage power). The tile draws 15.83 mW over the
  sweep against 15.23 mW over the whole run; its drop is unchanged (VDD
  0.343%, VSS 0.389%, limit 0.6%). The top, on this machine's route
  before the timing ECOs (`build/top_route`, `signoff run --only
  power,ir`): 245.46 mW, drop VDD 1.135%, VSS 1.369% (limit 1.8%); the
  project's drop report finds no tile or SRAM over 1.8% (worst T2 at
  1.369%, `u_bank_19` at 0.607%). The ECOs change no part of the grid;
  the layout of record's own power and drop at that workload have not
  run.
- Port clock phase: the `fe_` budgets, and those of the `ad_` ports and
  the `clk_core` scan ports in `func`, count from `clk_core`'s mean
  arrival at the parent's registers, which no port gives. That arrival
  is 839.3 ps after `clk_core`'s edge at its pin at SS, 656.3 ps at TT and
  548.1 ps at FF (sixth machine's route before the timing ECOs,
  `build/top_route`, `flow/handoff/write_sdc.tcl`).
  Listed in `signoff/pending` (`fe_clock_phase`, `ad_clock_phase`) and in
  the interface's section *Port timing*.
- Hand-off: `make handoff` builds both levels' views, the top's from the
  layout of record with the RVT views, and writes SDCs that stand without
  sign-off's helper and time each layout as the originals do (checked at
  every corner). The comparison also holds the worst slack of the paths
  from the inputs and to the outputs, which count from the named
  register. It has run on the tile; the top's part has run only as a
  trial on the route before the timing ECOs, with the whole layout's
  figures alone (17 minutes, the copies match at every corner in both
  modes), not yet on the layout of record (run record *Hand-off
  views*).
- CI holds the tile's global placement and the top's early floorplan to
  the floorplan and scan targets, keep-outs included (run record *Tile
  synthesis and placement*, section *Floorplan and scan checks in CI*).
  CI rehearsal on a clean clone of c27e6f1 with an empty HOME: rc 0,
  2,052 s, niced beside the top's router (a clone's CI alone took 807 s
  before); later commits change documents only.

Figures of the fifth machine (layouts lost; run record *Top clock tree
and routing*, sections *Fifth machine: make signoff end to end, and the
timing ECO again* and *Fifth machine, next session: named edits and swaps
to sign-off*):

- Tile: SIGNOFF PASS, 27 passed (`build/signoff/ltm_tile`, inside `make
  signoff`, flow 0c23f66); its views equal the committed ones; `make
  xprop`, `make scan-tile` and `make tile-checks` pass.
- Top: the route of `make signoff` (`build/top_route`, 0 router
  violations) read SIGNOFF FAIL with setup at SS -34.2 ps, hold at FF
  -29.2 ps and 9 slew pins. The timing ECOs of `flow/top/eco_chain.mk`
  (`make top-eco`) take it to the layout of record
  `build/top_route_eco5_vt3`: threshold swaps; a repair ECO with skew
  buffers, routed again; an ECO of two named edits on the one path that
  estimates had misjudged (a resize, and a buffer halfway along a 110 um
  net that ran 95 um on M2), routed again with 0 violations; then
  threshold swaps on sign-off's parasitics, the last three named after
  trials (`make -f flow/top/route_flow.mk vt-trial`). Its whole sign-off
  (`build/signoff/ltm_top_eco5vt3`, `--record`, flow c210cfb): **SIGNOFF
  PASS**, 29 passed; setup +2.3 ps at SS, hold +1.4 ps at FF; power
  203.62 mW; drop VDD 1.09%, VSS 1.32%.
- Own scripts on the layout of record, all passing: flat timing of the
  tile-to-parent paths in both modes at SS and FF (worst setup +1.6 ps,
  hold +7.5 ps); the drop at every tile and SRAM (worst tile 1.317%,
  SRAM 0.409%, against 1.8%); the floorplan checks (SLVT 6.9%); the clock
  check (every SRAM clock pin within 0 to 120 ps before the parent's mean
  of 894.3 ps; `u_bank_10` and `u_bank_17`, with a skew buffer each, 9.4
  and 21.4 ps before it); the scan flush of all 37 chains.
- `make signoff` now runs the ECO chain after the route and judges the
  layout of record (the sign-off, flat timing, drop report, checks and
  scan flush); the chain's steps skip where their results exist, and
  the top's stamps redo them when `flow/top/eco_chain.mk` or an ECO
  script changes. The chain ran whole in a clean clone of 7df80b0
  from a copy of `build/top_route` (2 h 32 min): every layout's DEF
  equals the one made by hand line for line but the date. Its named
  edits and swaps name cells of the layouts before them, which the flow
  repeats at the same thread counts; a missing name stops the step.
  `make signoff` as a whole, with the chain in it, has not run from a
  clean checkout.
- Open: the margins are thin (setup +2.3 ps, hold +1.4 ps at sign-off;
  flat `cfg_` setup +1.6 ps). `DRT-1231` on an unmoved pin (cause unknown; its flop's nets are routed
  again from the start); `RSZ-0064` at the tree stage; a chain of seven
  hold buffers on `access_address[5]`'s path. The stock flow's own final
  report reads a drop of 132% on the top (its own sources, not the
  bumps); sign-off's `ir` and the own drop report are the figures used.

Figures of the fourth machine (layouts lost; run record *Top clock tree
and routing*, sections *Fourth machine*): the same tile, placement,
global and detailed route as on the fifth; the first timing ECO there
read setup -62.7 ps behind hold buffer `hold38201` and met hold, and
its router ended with one M3 spacing violation.

Figures of the third machine and before (layouts lost; run records keep them):

The tile is signed off (SIGNOFF PASS, flow 2ccc708, `build/signoff/ltm_tile`;
its whole run was repeated on the same GDS for the top's `levels` check:
SIGNOFF PASS, 27 passed, setup +30.3 ps, hold +10.2 ps, 15.23 mW). The
top's figures below come from flow c3f2f27 (detailed route) and f92fcb9
(the ECO on it), on the machine before this one.

- Detailed route of the rebuilt top (`build/top_route`): 64 iterations in
  2 h 57 min on 14 threads, 945,378 um, 626,669 vias, 28 violations left,
  all M3 shorts where a tile's bottom-edge pin stands on the track of one
  of the band rail's links and its net must climb that track. Whole
  sign-off (`build/signoff/ltm_top`): SIGNOFF FAIL, 24 passed; `lvs` and
  `routing` fail on those shorts, `levels` because no tile run was on
  record; setup at SS -35.5 ps (33 endpoints), hold at FF -28.9 ps (108)
  and at TT -15.6 ps, 9 slew pins; `ir`, `drc`, `power`, `clocks` pass.
- ECO without routing (`make -f flow/top/route_flow.mk vt-hold`,
  `build/top_route_vt`): `flow/top/link_clear.tcl` removes the 28 links,
  and `flow/top/vt_hold.tcl` swaps cells between ASAP7's LVT, RVT and
  SLVT flavors, which share outline and pins, on sign-off's parasitics
  (895 swaps in 871 cells). Whole sign-off of the result
  (`build/signoff/ltm_top_vt`): `routing` (0 violations), `lvs` and `ir`
  pass; setup at SS -10.3 ps on one endpoint, hold at FF -19.5 ps on 14,
  3 slew pins (0.40 ns, drivers already SLVT), all listed in
  `signoff/pending`. Verdict: SIGNOFF FAIL, 26 passed; failed `levels`
  (the tile's repeated run started after this run and was not seen; a
  `--only levels` run afterwards passes it), open `slack`, `electrical`.
- What is left needs new cells and wires: hold buffers, a larger driver
  for the slew pins, and T7's `cfg_` return (-15.4 ps flat). That is the
  timing ECO with routing (`eco`, about as long as a detailed route),
  then sign-off again.
- The tree stage's hold repair stops with `RSZ-0064` (the repair's loop
  ends when a pass inserts no buffer while the worst slack is under the
  margin; why no buffer is taken on its worst paths is not known); the
  global route's repair then mends hold. `make signoff` from a clean
  checkout has run through the tile's sign-off and the top's routing
  (above); its top sign-off, flat timing, drop report and checks had not
  run when this was written. The scan flush (`make scan-top`) has not
  been run to its end on a routed top since the lost layout
  `build/top_grt4`.

The RTL is frozen at commit dce6129. After the freeze an RTL change needs a
reason from a report, a review or a failing test. The outlines that 58% tile
utilization set are a tile of 121.446 x 60.480 um and a strip of
1950.534 x 69.660 um.

- Third machine (flow 2ccc708 and fa84093): `make tile` took 57 minutes
  on 8 threads (29 on the machine before) with the same result (setup
  +30.26 ps); whole tile sign-off SIGNOFF PASS with the same figures;
  `make xprop`, `make scan-tile`, `make tile-checks` pass; the tile's views
  are committed in `views/`, and `make tile-views` fails when the routed
  tile gives other views (seen to fail with one value changed). The
  top's placement, tree and global route from those views, and a trial of
  global route with less capacity on M2 and M3 that overflowed (*Top
  clock tree and routing*, section *Third machine*).
- Rebuild after the machine was replaced (flow d9bad85): `make tile`
  (29 minutes on 8 threads, final report setup +30.26 ps), whole tile
  sign-off (SIGNOFF PASS), `make xprop`, `make scan-tile`, `make
  tile-checks`, `make tile-views` and `make top-place` (57,497 placed,
  WNS +1.6 ps at SS with the routed tile's views) ran from a clean
  checkout; the top's tree and global route follow (*Top clock tree and
  routing*, section *Rebuild with margins on the global route's repair*).
- Earlier rebuild: on a new machine, `make tile`, `make tile-views` and
  `make top-place` from a clean checkout (before f6c22f3, which writes the
  views from the routed tile's SPEF and adds the band rail's links to the
  floorplan) gave the same tile (setup slack
  +30.26 ps in its final report, SIGNOFF PASS again with the same figures)
  and the same placement (57,463 placed, WNS +0.9 ps) as the runs that the
  table names.
- Top timing: the first placement missed by 1.4 ns on paths that crossed the
  center block in one cycle. The `cfg_` bus has a corridor register each
  way, each tile's part of the gradient controller works from registered
  copies of the broadcasts, the sign words reach the center through two
  registers, and the copies are kept from being merged by synthesis. The
  placed WNS is now +0.9 ps at SS.
- Top clock tree: a binary trunk built by script, each branch on a delay
  line at its leaf, balanced at SS, and useful skew at the clock gates whose
  enables miss (*Top clock tree and routing*). The tree stage ends at
  WNS -58.1 ps, TNS -336 ps and hold +10.1 ps on placement parasitics, with
  seven endpoints failing, all on the OR of the banks' busy flags into the
  command decode.
- Top routing: global route has no overflow. On its parasitics the stock
  layer choice put long nets on M2 and read WNS -336 ps, TNS -34.2 ns and
  hold -84 ps; layers chosen by resistance with the clock from M5 up read
  -65 ps, -3.9 ns and +7.6 ps on the same tree. The flow now does that and
  repairs on the route's parasitics, after which they read -7.3 ps, -11 ps
  and +15.0 ps. Balancing the branches again after global route was tried
  and is off (its rounds did not settle). Before detailed routing, the
  edge pins that lay beside the grid's via landings on the first row's
  rail (front-end pins, M3) or beside the supply straps (adapter pins, M5)
  move along their edge to a free track. The detailed route then ended
  with 2 violations, between one net and T5's top edge
  (`build/top_grt4`, flow a8bdd4c, 3 h 29 min on 14 threads).
- Top sign-off, first whole run (`build/top_so_full`, *Top sign-off*):
  setup at SS missed by 90.7 ps on 101 endpoints, hold at FF by 7.9 ps,
  72 pins over the 320 ps slew limit, and `VSS` dropped 5.83%.
- Static IR: the parent's M5 straps end with their stack on the rail
  below the front-end band's top rail, so under the tiles that rail had
  no feed for up to 121 um. Short M3 links with a V2 cut on each rail
  (`flow/top/band_rail.tcl`, 359 of them, on free tracks only) now join it
  to the rail below, in every new floorplan and on the routed top
  (`rail-links`, `eco`). The drop is VDD 1.091% and VSS 1.317%, both
  inside tiles (`build/top_so_links2`).
- Tile views: `make tile-views` had written the tile's Liberty views with
  its wires estimated from placement; against flat timing they read T0's
  `cfg_rdata[6]` 41 ps early. They now come from the routed tile's SPEF
  (outputs 6 to 45 ps later at SS). The top was placed, routed and
  repaired with the old views. With the new ones sign-off reads setup at
  SS -119.6 ps (120 endpoints), hold at FF -12.5 ps (697 endpoints, tile
  inputs) and at TT -4.1 ps, output setup -19.3 ps, and 71 pins over the
  slew limit.
- Timing ECO (`make -f flow/top/route_flow.mk eco`): slew, setup and hold
  repair on sign-off's parasitics, legalization of the changed cells
  only, then detailed routing. Its first run (old views) stopped in the
  router's third iteration with DRT-1231 on a flop that no edit touched.
  The second run (new views, hold margin 10 ps, flow 0ea0120) repaired to
  its own estimate of +5.0 ps setup, TNS 0 and +10.0 ps hold (38 slew
  buffers, 222 cells resized, 1,239 hold buffers) and routed again the
  nets of every changed cell, of the cells beside it and of the runs of
  abutting cells that hold it (8,278 nets). Its router stopped the same
  way in its third iteration, on another untouched flop. The routing now
  starts again from the database saved before the router with every
  signal net routed anew along its guides (`eco-route ECO_ROUTE_ALL=1`,
  flow 87a7984). That run got past the point where both had stopped
  (no DRT-1231; 114 violations after iteration 3, 8 about four hours in),
  but the machine that ran it was shut down and replaced before it ended,
  and every result under `build/` was lost with it, the routed top
  `build/top_grt4` and its sign-off folders included.
- Flat timing of the routed top with every tile copy: the tiles' `cfg_`
  returns miss setup at SS at six tiles (worst -123.6 ps, T0), the paths
  that the old views read early; everything else passes in both modes at
  both corners (`build/top_grt4_flat`).
- The front end is not given the clock phase that the `fe_` budgets count
  from (design review S2), listed in `signoff/pending`.
- The 24-bit counter saturation is tested only by a long run outside the
  bench's time budget, listed in `signoff/pending`.

Known weaknesses of the bench, found by the mutant run and left as they are:

- Mutant 103 (tile 3's dwell sequencer accepting `dwl_start` while busy)
  changes no port of the top. The dwell scheduler is the only driver of
  `dwl_start` and starts a dwell only after every tile's sign word for the
  previous one has reached the parent, which a tile sends two cycles after
  its dwell closes, so no start reaches a busy tile. The tile is tested only
  in place.
- Mutant 105 (bank 6's write count with bit 1 inverted, so that the bank
  counts as complete one cycle after its second merge) changes no port of
  the top. Banks 6 and 9 serve the same two tiles, and bank 9's counts
  arrive six beats later, so bank 6 always completes at least two cycles
  before a dwell's last merge, and neither ABSORB nor the dwell's end moves.
  The collide run now sweeps a map write across the merges of banks 3 and
  13, which catches the same fault on those banks.

## Building and testing

The test command, which CI runs, is

    make -j5 ci

It runs the testbench, the four-state run and mutants at both levels beside the
tile's flow through global placement and its checks, then `signoff run --early`
on every level. The tile's global placement is held to the floorplan and scan
targets (`flow/checks/tile_floorplan.tcl`), and the top is floorplanned from
its early netlist and held to its own (`flow/checks/top_floorplan.tcl`). On
these databases nothing is routed, so signal wire layers are left to
sign-off's `top_layer` limit and the routed top's check. The top's check
also leaves its front-end band (placed later) and its chains (`make
scan-top`). Each check prints what it did not judge. The keep-outs held are
the tile's ports 2 um clear of its corners and its M5 straps clear of the
pin slots, each SRAM's 1.5 um halo with no cell in it, and the placement
blockage over the top row under the adapter's ports. Other targets:

| target | what it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make xprop` | four-state Icarus run: no output unknown after reset |
| `make mutants` | `signoff run --only mutants` at both levels |
| `make tile-place`, `make tile` | the tile's flow through placement, or to GDS |
| `make scan-tile`, `make scan-top` | scan flush through every chain of a level's netlist (Icarus) |
| `make tile-views` | the tile's abstract LEF and Liberty (one corner a session) from the routed tile, compared with the committed ones in `views/` |
| `make top-place`, `make top-route`, `make top` | the top's flow from the committed tile views through placement, or to the final report, or (with the tile's layout from `make tile`) to GDS; routing on `ROUTE_CORES`, 14 threads; detailed routing alone took 3.5 hours on the machine of flow a8bdd4c, and its first two iterations 0.64 of their time there on the current machine |
| `make -f flow/top/route_flow.mk route-probe` | the detailed router's iterations 0 to `PROBE_LAST_ITERATION` alone on the global route, and where its violations lie (`flow/top/drc_map.tcl`) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the project's own scripts; the tile, its views, its sign-off, `xprop`, `scan-tile` and `tile-checks` run beside the top's placement and routing; then the top's timing ECOs (`make top-eco`) and, on the layout of record, the whole sign-off, flat timing, the drop report, the checks and the scan flush |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and an SDC of each mode; the tile's from its routed layout and `views/`, the top's from the layout of record with the RVT views. Each SDC is the mode's own with its budgets' reference register named (`flow/handoff/write_sdc.tcl`), so it needs no sign-off helper, and must give the same worst and total slack at every corner as the original (`flow/handoff/sdc.sh`; probe `tests/handoff/sdc_probe.sh`). `make signoff` ends with it |
| `make top-eco` | the timing ECOs from the routed top to the layout of record `build/top_route_eco5_vt3` (`flow/top/eco_chain.mk`), each from the layout before it and sign-off's parasitics of that layout; a step runs where its result is missing |
| `make -f flow/top/route_flow.mk checks`, `clock-check` | the floorplan targets held on the routed top, then clock insertion delay and skew (`flow/checks/top_clocks.tcl`; `CLOCK_STAGE` picks another stage, such as `4_cts`) |
| `make -f flow/top/route_flow.mk vt-hold VT_SPEF_DIR=<sign-off out>/parasitics` | ECO of the routed top without routing, in a folder of its own: the band rail links that the router's last report shows shorted are removed (`link_clear.tcl`), then slew, setup and hold are mended by swaps between LVT, RVT and SLVT flavors of the same cells (`vt_hold.tcl`), then finish and GDS there |
| `make -f flow/top/route_flow.mk drc-fix`, `eco`, `eco-route`, `rail-links` | routing ECO (reroutes the nets of the router's last violations), timing ECO (slew, setup and hold repair from sign-off's parasitics, with the router's last violations and the band rail's links; about as long as a detailed route, since the router routes the whole top again), the ECO's routing again from its saved database after the router stopped (`ECO_ROUTE_ALL=1`: every signal net anew) and the band rail's links alone on a finished top, each in a folder of its own, then finish and GDS there; `drc-fix` has not run; `eco`'s router stopped three times with DRT-1231; `eco` also takes named edits alone (`ECO_REPAIR=0`, `ECO_RESIZE`, `ECO_BUFFERS`) |
| `make -f flow/top/route_flow.mk vt-trial VT_TRIALS=<file>` | trials of named threshold swaps on sign-off's parasitics, each undone (`vt_trial.tcl`); `vt-hold VT_SWAPS=... VT_PASSES=` then makes the chosen ones |

A stage is redone when the content of its inputs changes, with every stage
after it (`flow/common/freshen.tcl`, stamps in `build/tile/stamps` and
`build/top/stamps`); the top's routing steps run where their results are
missing. Results go under `build/`.

## Tools

The project needs the `signoff` command, which is its sign-off: only a
`SIGNOFF PASS` from it counts as signed off. It also needs OpenROAD,
OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenSTA, KLayout and tclsh with tcllib, and the ASAP7 platform
of OpenROAD-flow-scripts.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and reference model |
| `tests/` | the project's own simulations (four-state run) |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks by level, abstract views, IR, timing and floorplan checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
