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
`build/top_route_eco5_vt3`, the layout of record, sixth machine, flow
f6481aa).

## Targets

Figures name the run record in `runs/` that holds them and the commit of the
RTL or flow they were made from. Placement figures use placement parasitics
and ideal clocks, and the top's figures rest on the tile's abstract views and
on the typical-only SRAM model, so they are estimates. The routed top's
rows come from the sixth machine: the layout of record
`build/top_route_eco5_vt3` (the route `build/top_route` of `make
top-route`, flow fa02175, after the timing ECOs of `make top-eco`,
`flow/top/eco_chain.mk`, started at 4d3db7e and ended at f6481aa with
the same stage inputs), judged by a whole `signoff run` at the peak workload
(`build/signoff/ltm_top`, `--record`, f6481aa); figures of the route
before the ECOs name `build/top_route`.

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
| SLVT share | at most 35% of instances | tile 10.2% placed (2,940 of 28,746), 9.5% routed; top 7.1% placed, 6.8% routed (3,846 of 56,514), 6.9% on the layout of record (3,908 of 56,657) | floorplan checks; `make -f flow/top/route_flow.mk checks` on `build/top_route` (0c23f66, fifth machine) and on the layout of record (sixth machine, f6481aa); floorplan part passes on both |
| strip | about 28:1, channels at most 10 um | 1950.534 x 69.660 um (28.0:1), channels 5.130 um | same |
| top timing, 888 ps at SS | placed WNS no worse than -44 ps | +0.9 ps, TNS 0 (was -1,409 ps on the first placement) | same |
| top clock tree, 888 ps at SS | sign-off slack (the tree stage's own figures are estimates) | tree stage: WNS -58.1 ps, TNS -336 ps, hold +10.1 ps, 7,572 hold buffers; branches within -22.4 and +31.7 ps of the 823.9 ps target before useful skew | *Top clock tree and routing*, `build/top_route`; flow e660132 |
| top global route | no overflow (R9) | 0 overflow, 1,055,876 um; on its parasitics WNS -65.1 ps, TNS -3,871 ps, hold +7.6 ps before repair, and -7.3 ps, -11.0 ps, +15.0 ps after the flow's repair (475 buffers); rebuilt with repair margins: 0 overflow, 1,059,686 um, after repair +16.6 ps, TNS 0, hold +5.55 ps (SS) and +5.68 ps (FF) | same, `build/top_grt2` and `build/top_grt4`, flow eb05e7a; rebuilt `build/top_route`, flow fa84093 |
| top detailed route | no violations | layout of record: the named-edit ECO's router (`build/top_route_eco5`) 0 violations, 945,837 um, 628,607 vias, 2 h 11 min on 14 threads with finish and GDS; sign-off's `routing` and `drc` pass. Route before the ECOs (`build/top_route`): 0 violations, 945,439 um, 626,755 vias, 3 h 33 min on 14 threads. An earlier machine's first route had 28 link shorts; `link_clear.tcl` clears such shorts in the chain's first step | *Top clock tree and routing*, sections *Sixth machine: rebuild* and *Sixth machine: the timing ECO chain*; fa02175, 4d3db7e, f6481aa |
| top sign-off, whole run | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed (not applicable: `frozen`, `antenna`, `rebuilt`, `faults`, `record`), on the layout of record with power over the peak workload (`build/signoff/ltm_top`, `--record`, 62 minutes). Before the ECOs (`build/top_route`, fifth machine, inside `make signoff`, 0c23f66): SIGNOFF FAIL, 26 passed | *Top clock tree and routing*, section *Sixth machine: the timing ECO chain*; `runs/top_signoff_route.txt`; f6481aa |
| top timing, routed, 888 ps | sign-off slack | layout of record, both modes: setup at SS +2.27 ps in `func` (into `dwl_start[7]`; +678.6 ps in `shift`), TNS 0; output setup at SS +35.5 ps; hold at FF +1.37 ps (`u_bank_9.sram_address[4]`), at TT +11.3 ps, at SS +15.3 ps; no pin over a slew limit; clock skew 205 ps, port skew 28.9 ps. Route before the ECOs (`build/top_route`, fifth machine): setup -34.2 ps (31 endpoints, TNS -409 ps), hold at FF -29.2 ps (107), at TT -16.0 ps (15), 9 slew pins | same |
| tile-to-parent paths, flat | positive slack | layout of record (`make -f flow/top/route_flow.mk flat`, `build/top_route_eco5_vt3_flat`): every check passes in both modes at SS and FF; worst `cfg_` setup +1.6 ps at SS (T1's `cfg_rdata[9]`), worst hold +7.5 ps at FF (T6's `res_data[2]`). Route before the ECOs (fifth machine): four tiles' `cfg_` returns miss setup at SS, worst T1 -32.8 ps | same |
| static IR, top share | 1.8% per rail at the peak workload's power | layout of record at the peak workload (whole sign-off): power 245.46 mW (tiles 8 x 15.83 mW, SRAMs 20 x 5 mW), VDD 1.135% (7.94 mV, inside T1), VSS 1.369% (9.58 mV, inside T2), both pass; own drop report (`make ... ir-report`): worst tile T2 at 1.369% (VSS), worst SRAM `u_bank_19` at 0.607% (VSS), no failure. With the tile's own 0.389%, 1.76% against the 2.4% that 3% at 1.25 times peak leaves | *Top early static IR drop*, section *Layout of record at the peak workload*; `runs/top_ir_record.txt`; f6481aa |
| absorption | at most 96 cycles | 27 cycles | bench, workload run; dce6129 |
| settings loop | at most 9 cycles | 8 cycles | bench, train run; dce6129 |
| bench | BENCH PASS, under 40 s | 10 runs pass, about 33 s | bench at both levels; 9f66867 |
| mutants | 26 of 30 and 14 of 20 | top 30 of 30 and 18 of 20; tile 30 of 30 and 20 of 20 | `make -j5 ci` on a clean clone of 29554d3 (RTL dce6129) |
| coverage | 90% of lines and branches | 98.4% of lines, 95.6% of branches | same |
| scan flush | every chain | tile: 4 chains pass; top: all 37 chains pass on the layout of record (`make scan-top TOP_SCAN_WORK=build/top_route_eco5_vt3`, sixth machine, 46 minutes) | *Scan flush*; f6481aa |

## Status

**Both levels are signed off at the peak workload, and `make handoff`
builds their views from the layouts of record.** Figures are from the
sixth machine.

- `ltm_tile`: SIGNOFF PASS, 26 passed (`build/signoff/ltm_tile`,
  `--record`, flow 7821bf6; run record *Tile sign-off with the smaller
  clock buffers*, section *Power over the peak workload*). `make xprop`,
  `make scan-tile` and `make tile-checks` pass.
- `ltm_top`: SIGNOFF PASS, 29 passed, on the layout of record
  `build/top_route_eco5_vt3` (`build/signoff/ltm_top`, `--record`, flow
  f6481aa; run record *Top clock tree and routing*, section *Sixth
  machine: the timing ECO chain*). `make top-route` routes the top
  (`build/top_route`, 0 violations), and `make top-eco`
  (`flow/top/eco_chain.mk`) takes that route to the layout of record in
  six steps: threshold swaps; a repair ECO with skew buffers, routed
  again; an ECO of two named edits, routed again; then three steps of
  threshold swaps on sign-off's parasitics, the last two named after
  trials (`make -f flow/top/route_flow.mk vt-trial`). Each step repeats
  its counts at the thread counts that the chain pins, and a name that
  is missing stops the step. The project's own scripts pass on that
  layout: flat timing of the tile-to-parent paths, the drop at every
  tile and SRAM, the floorplan and clock checks (SLVT 6.9%), and the
  scan flush of all 37 chains.
- Peak workload: sign-off's power counts from the sweep's start to its
  end (`workload_start_ns` to `workload_end_ns`, 1,126 to 67,545 ns) at
  both levels, and each SRAM at 5 mW in all (`macro_mw` 1.84 mW over its
  Liberty clock and leakage power). The tile draws 15.83 mW, with a drop
  of VDD 0.343% and VSS 0.389% (limit 0.6%). The top draws 245.46 mW,
  with a drop of VDD 1.135% and VSS 1.369% (limit 1.8%). No tile or
  SRAM exceeds 1.8% in the project's drop report: the worst tile is T2 at
  1.369%, and the worst SRAM is `u_bank_19` at 0.607% (`runs/top_ir_record.txt`).
- Port clock phase, an open miss: the `fe_` budgets, and those of the
  `ad_` ports and the `clk_core` scan ports in `func`, count from
  `clk_core`'s mean arrival at the parent's registers, and no port gives
  that phase. On the layout of record that arrival lies 839.4 ps after
  `clk_core`'s edge at its pin at SS, 662.7 ps after it at TT and
  560.5 ps after it at FF. These are the figures of the hand-off SDCs and
  of sign-off's clock check. It is listed in `signoff/pending`
  (`fe_clock_phase`, `ad_clock_phase`) and in the interface's section
  *Port timing*.
- Hand-off: `make handoff` builds both levels' views, the top's from the
  layout of record with the RVT views. Sign-off's helper picks the
  budgets' reference register at each corner separately, so the SDCs are
  handed off for each mode and corner (`LEVEL_MODE_CORNER.sdc`). Each
  names its corner's register, stands without sign-off's helper, and is
  written and checked in a session of that corner alone. Each copy times
  its layout as the original does, with the same worst and total
  slacks, and the same worst slacks from the inputs and to the outputs.
  The top's copies read sign-off's figures: setup at SS +2.27 ps, hold at
  FF +1.37 ps (run record *Hand-off views*, section *Sixth machine: one
  corner a session*).
- CI holds the tile's global placement and the top's early floorplan to
  the floorplan and scan targets, keep-outs included (run record *Tile
  synthesis and placement*, section *Floorplan and scan checks in CI*).
  CI rehearsal on a clean clone of ce1f544 with an empty HOME: rc 0,
  935 s; later commits change documents only.
- On this machine the levels were built by `make tile`, `make
  tile-views`, `make top-place`, `make top-route` and `make top-eco`
  across sessions, and judged by the targets that `make signoff` runs
  after them. `make signoff` as one command has not run end to end on
  one machine.

Open:

- The margins are thin: at sign-off, setup is +2.27 ps and hold is
  +1.37 ps; in flat timing, the `cfg_` setup is +1.6 ps.
- The router reports `DRT-1231` on an unmoved pin (cause unknown), and
  the tree stage's hold repair stops with `RSZ-0064`. A chain of seven
  hold buffers sits on `access_address[5]`'s path.
- The stock flow's final report reads a drop of 132% on the top (from
  its own sources, not the bumps), and takes about 12 minutes of each
  ECO step's finish here. Its figure is not used; sign-off's `ir` and
  the project's drop report are.
- The floorplan checks read their settings from `config.mk` only, not
  from make's command line.
- In `shift`, the top's hand-off copies give sign-off's setup at every
  corner but hold at FF +4.44 ps against sign-off's +1.37 ps: sign-off's
  `shift` run times a `func` path into `u_bank_9.sram_address[4]`'s D
  pin that `scan_en` at 1 disables in the hand-off's session. The cause
  has not been looked into.
- The 24-bit counter saturation is tested only by a long run outside the
  bench's time budget, listed in `signoff/pending`
  (`tb_counter_saturation`).

The RTL is frozen at commit dce6129. After the freeze an RTL change needs a
reason from a report, a review or a failing test. The run records in
`runs/` keep the figures of the machines before this one, whose layouts
were lost with them.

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
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and an SDC for each mode and corner (`LEVEL_MODE_CORNER.sdc`); the tile's from its routed layout and `views/`, the top's from the layout of record with the RVT views. Each SDC is the mode's own with that corner's reference register for its budgets named (`flow/handoff/write_sdc.tcl`), so it needs no sign-off helper. It must give the same worst and total slack at its corner as the original, timed in a session of that corner alone, and the same worst slack from the inputs and to the outputs (`flow/handoff/sdc.sh`; probe `tests/handoff/sdc_probe.sh`). `make signoff` ends with it |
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
