Specification
=============

The link-training and eye-margin subsystem trains and measures the die-to-die
port of a vector-signaling chiplet PHY. The port has eight groups of six wires.
Each group carries five subchannels of the 5b6w code at 36 GBd, and each
subchannel is received by a multi-input comparator with a data slicer and a
monitor slicer. The subsystem sends a test pattern to the transmit serializers,
checks the received words, and counts bit errors and monitor disagreements by
pattern class. From those counts it trains the front-end codes (skew,
equalization and data-slicer offset) by sign-sign steps, and it records the eye
map of every comparator in twenty SRAMs that are read over APB.

The design is implemented in ASAP7 with OpenROAD-flow-scripts as two hardened
levels. It lies in a narrow strip between the analog front end and the
die-to-die adapter, and it runs on the front end's divided receive clock.

Ports and registers are specified in *Interface*.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Planned size
     - Contents
   * - tile
     - ``ltm_tile``
     - 8 (``u_tile_0`` to ``u_tile_7``)
     - about 20,000 placed instances
     - sweep generator, five receive lanes, dwell sequencer, setting registers
   * - top
     - ``ltm_top``
     - 1
     - about 13,000 placed instances of logic, 20 SRAMs, 8 tiles
     - gradient controller, map writer, APB slave, reset and clock distribution

The subsystem holds about 173,000 placed instances. The parent's figure covers
its logic only. About 5,100 port buffers, the repeaters of the long buses and
the SRAM hold buffers come on top of it, so its size is corrected from the
first placement. Nothing is padded or removed to meet an estimate.

``PATTERN_CLASSES`` (``P``) in the package ``ltm_pkg`` sets most of the tile's
size, because every comparator has ``P`` class counters. It is set once from
the first synthesis count to come nearest 20,000 placed instances a tile, and
the testbench does not override it. It is planned at 4. The skew and
equalization terms need the two nearest preceding bits of a class, so ``P`` is
4 or 8. At ``P = 2`` a class holds one preceding bit and those terms are not
defined.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``ltm_tile``
     - tile
     - tile top and reset tree
   * - ``ltm_sweep_gen``
     - tile
     - PRBS31 or codeword walk on ``fe_tx_data``
   * - ``ltm_rx_lane``
     - tile
     - receive pipeline of one comparator
   * - ``ltm_aligner``
     - tile
     - 5-bit rotation of the data and monitor words
   * - ``ltm_checker``
     - tile
     - self-seeding checker, error mask and class masks
   * - ``ltm_eye_counter``
     - tile
     - popcounts and saturating counters
   * - ``ltm_dwell_seq``
     - tile
     - settle, count and close of a dwell
   * - ``ltm_result_stream``
     - tile
     - snapshot, sign word and result beats
   * - ``ltm_settings``
     - tile
     - setting registers, step application and ``cfg_`` reads
   * - ``ltm_top``
     - top
     - parent top and tile instances
   * - ``ltm_result_collect``
     - top
     - result input registers of the eight streams
   * - ``ltm_gradient_ctrl``
     - top
     - code copies, steps, settle rule and phase sequence
   * - ``ltm_dwell_sched``
     - top
     - dwell starts for training, sweeps and single dwells
   * - ``ltm_map_bank``
     - top
     - merge and APB service of one bank
   * - ``ltm_sram``
     - top
     - wrapper of one ``fakeram_256x64``
   * - ``ltm_apb_slave``
     - top
     - APB3 slave in the ``clk_apb`` domain
   * - ``ltm_apb_cdc``
     - top
     - request and acknowledge crossing, sequence tags, core end
   * - ``ltm_csr``
     - top
     - control and status registers
   * - ``ltm_reset_sync``
     - top
     - reset synchronizers and per-tile reset registers
   * - ``ltm_clock_gate``, ``ltm_sync``
     - both
     - ICG wrapper and two-stage synchronizer wrapper

Operation
---------

Dwell
~~~~~

A dwell measures one point, a monitor phase and a monitor offset, on all five
comparators of a tile. The parent starts it on all eight tiles in the same
cycle with ``dwl_start``. The tile writes the point into the monitor settings
of its five comparators, waits ``S`` cycles for the front end to settle, counts
``L`` words and closes. ``L`` is at least 128 and at most 2^20 - 1 cycles. The
edges of each step are given in *Interface*, section "Dwell".

Each comparator has a receive pipeline of five registered stages. S0 registers
the data and monitor words at the outer edge. S1 aligns both by the same 5-bit
rotation. S2 holds the checker, the error mask and one disagreement mask per
class. S3 reduces each mask to a count of 0 to 32. S4 adds each count into a
24-bit saturating counter in one cycle, which is the single-cycle loop of the
tile. Every comparator has one bit-error counter and ``P`` class counters.

At the close every counter is copied into a snapshot, shifted right by
``result_shift`` and saturated to 16 bits. The tile forms the sign word in the
same cycle and then streams its results to the parent. The next dwell can start
while the results stream. In a sweep the parent starts it once every sign word
of the previous dwell has reached the center block, and its point is at the
front end 10 cycles after the latest close, so a point takes ``S + L + 14``
cycles. At the reset values (``S`` of 64, ``L`` of 128) this is 206 cycles, and
a sweep of 512 points takes about 105,500 cycles (94 us). In training the
controller also waits for the tiles' settled flags and lands its steps first,
so the next point is at the front end 16 cycles after the latest close and a
point takes ``S + L + 20`` cycles.
The bit-error counts of the last closed dwell can also be read in the tile's
registers.

Pattern and checker
~~~~~~~~~~~~~~~~~~~

The sweep generator sends 32 UI a cycle on each subchannel, either PRBS31 or a
walk of all 32 codewords of the 5b6w code. Training always uses PRBS31.

The checker seeds itself from the received data. In PRBS31 mode it loads its
31-bit state from the aligned word and then predicts every later word. In walk
mode it locks to the rotation of the walk and predicts every word equal to the
seed. A seed of all zeros or all ones is rejected in both modes. The all-zero
PRBS31 state never occurs, and the all-ones state occurs once in 2^31 bits, so
the checker then seeds again one word later. While the checker is unlocked,
every bit of the word counts as an error. A comparator stuck at either level
therefore never locks and cannot show a clean eye. When the errors of a locked checker in a
16-cycle window pass the reseed threshold, it unlocks and seeds again. Bit 30 of
the sign word reports an unlocked checker during a counted word.

Pattern classes
~~~~~~~~~~~~~~~

The class of a bit is the value of the ``B = log2(P)`` data bits that precede
it, the nearest one least significant. A bit whose data and monitor decisions
differ is a disagreement and is counted in its class counter. The monitor
slicer samples at its own phase and offset, and it disagrees with the data
decision when the signal at that point lies on the other side of the monitor
threshold. Each class count thus measures how often the signal enters the eye
at the monitor's point after that history.

Every class occurs in PRBS31. The sequence passes through every nonzero 31-bit
state once in each period of 2^31 - 1 bits, so every pattern of up to 30 bits
occurs in equal share, and the all-zero pattern one time less. About a quarter
of the bits thus falls in each class of ``P = 4``, about 1,024 of the 4,096
bits that a comparator sees in a dwell of 128 cycles, and about an eighth in
each class of ``P = 8``. The codeword walk does not have this property.
Subchannel 0 of the walk alternates 0101, so its classes 00 and 11 are empty,
and the training terms below would have no data.

Result stream
~~~~~~~~~~~~~

Each tile has its own stream on ``res_``, one beat a cycle from the second cycle
after the close. The stream carries the sign word, then the class counts of
comparators 0 to 4 (two 16-bit counts a beat), then the five bit-error counts.
It has ``1 + 5P/2 + 3`` beats, which is 14 at ``P = 4`` and 24 at ``P = 8``.
The parent registers each stream at the edge of the center block, so tiles
never wait for one another. The beat layout is given in *Interface*, section
"Result stream".

Sign terms
~~~~~~~~~~

The sign word carries, for every comparator, the sign and the zero flag of
three differences. ``R[h2][h1]`` is the sum of the class counts whose two
nearest preceding bits are ``h2`` and ``h1``, and ``T`` is the sum of all class
counts of the comparator. The bit positions are given in *Interface*, section
"Sign word".

.. list-table::
   :header-rows: 1

   * - Term
     - Compares
     - Classes at ``P = 4``
     - Classes at ``P = 8``
     - Steers
   * - ``D_skew``
     - ``R[0][1]`` against ``R[1][0]``
     - ``C1 - C2``
     - ``C1 + C5 - C2 - C6``
     - skew code of wire ``k``
   * - ``D_eq``
     - ``R[0][1] + R[1][0]`` against ``R[0][0] + R[1][1]``
     - ``C1 + C2 - C0 - C3``
     - ``C1 + C2 + C5 + C6 - C0 - C3 - C4 - C7``
     - equalization code of wire ``k``
   * - ``D_off``
     - ``T`` of this dwell against ``T`` of the previous dwell
     - all classes
     - all classes
     - data-slicer offset of comparator ``k``

``D_skew`` compares the two histories that end in a transition, one rising and
one falling. They differ only in the direction of that transition, so the term
responds to the imbalance between rising and falling edges that the wire skew
code corrects. ``D_eq`` compares bits that follow a transition with bits that
follow two equal bits. The residual intersymbol interference of the last
transition shows as a difference between the two, which the equalization code
corrects. In PRBS31 each of the four histories holds a quarter of the bits, so
both terms compare groups of equal size, and only an imbalance in the eye
gives them a sign.

Wire ``w`` is steered by comparator ``w`` for ``w`` of 0 to 4. Wire 5 has no
comparator of its own and no term steers its codes.

Training
~~~~~~~~

Training runs three phases in turn, skew, equalization and offset, on all eight
tiles at once and on PRBS31. In the skew and equalization phases every dwell is
at the training point (TRAIN_POINT). After each steering dwell the controller
turns the sign word of each tile into one step beat for that tile, with a step
up, down or hold for every code of the phase. A positive difference steps up, a
negative one down and a zero one holds. The front end must give each code the
polarity under which a step up reduces a positive difference. The tile applies
the steps with saturation at the code limits. Step beats have priority on the
``cfg_`` port.

The controller keeps its own copy of every trained code, set by reset, by every
``cfg_`` write that reaches the tile and by its own steps with the tile's
saturation. The copy tells the controller when a code sits at a limit.

A code is settled when ``N`` steering dwells in a row have given it a hold or a
step opposite to its previous step that was not a hold, or when it sits at a limit and its step
points outward. Codes that no term steers are settled when their phase starts.
A settled code receives only holds for the rest of the phase. A phase ends when
every code of every tile has settled. A ceiling on dwells per phase ends a phase
that does not settle, and every tile with an unsettled code then gets its fail
flag. A tile whose sign word shows an unlocked checker in any training dwell
also gets its fail flag. The flags are seen on ``ad_fail`` and in STATUS. The
reset values are ``N`` of 4, a mirror ``m`` of 4 and a ceiling of 64 dwells.
The rule is stated exactly in *Interface*, section "Training".

A clean eye gives zero differences, and so do classes that saturate together.
Such a code holds and settles after ``N`` dwells. A code at a limit that is
stepped outward settles at once.

Offset phase
~~~~~~~~~~~~

A data-slicer offset cannot be found from class differences on PRBS31. The
current bit of PRBS31 is independent of the bits that precede it, so every
class holds ones and zeros in equal share. An offset moves the data threshold
for all of them alike and changes every class count by the same expected
amount, which cancels in any difference of classes. The total of a single
dwell does not show the sign either, because it has no reference.

The offset phase therefore runs its dwells in mirrored pairs at the phase of
TRAIN_POINT. The monitor offset is ``+m`` in the first dwell and ``-m`` in the
second, relative to the data threshold. Only the second dwell of a pair steers,
and its ``D_off`` is the total count in the window below the threshold minus
the total in the window above it. When the threshold lies above the center of
the eye, the window above it is nearer the signal level of a 1 and holds more
samples, so ``D_off`` is negative and the offset steps down. One step is made
for each pair, and the ceiling counts both dwells of a pair.

For the offset this means that a larger ``fe_cmp_offset`` code raises the
data-slicer threshold, and a positive ``fe_mon_offset`` lies above it.

Sweeps and maps
~~~~~~~~~~~~~~~

A sweep runs one dwell at each of the 512 points, phase 0 to 31 and, within a
phase, offset 0 to 15, in the pattern chosen in DWELL_CFG. A single dwell runs
at POINT. Sweep and single dwells merge into the maps, and training dwells do
not.

Bank ``b = 5p + k`` holds comparator ``k`` of tiles ``2p`` and ``2p + 1`` of
tile pair ``p``, the even tile at words 0 to 127 and the odd tile at words 128
to 255. Within a half the word is ``{phase[4:0], offset[3:2]}`` and the 16-bit
lane is ``offset[1:0]``, so each comparator has 32 phases of four words with
four offsets each. A merge reads the word, adds the sum of the class counts
(saturated to 16 bits) into its lane with 16-bit saturation and writes the word
back. For example, comparator 3 of tile 5 at phase 17 and offset 9 is bank 13,
word 198, lane 1, which APB reads at ``0xAE30`` in bits 31 to 16.

A bank serves merges first and APB accesses between them. A 32-bit APB write is
a read of the 64-bit word followed by its write with one half replaced, and no
merge falls between the two. An APB access and a merge on the same word both
take effect, in the order served. Clearing the maps writes every word of every
bank, which takes at least 256 cycles. It is a command like a sweep, so it
never runs during one, and merges and map accesses wait for it.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Source
   * - ``clk_core``
     - 1.125 GHz
     - 888 ps
     - the front end's divided receive clock, entering at the middle of the
       front-end edge
   * - ``clk_apb``
     - 200 MHz
     - 5,000 ps
     - the APB clock, asynchronous to ``clk_core``

Uncertainty is 27 ps for setup and 8 ps for hold. Timing is signed off at SS
(0.63 V, 100 C) with 5% OCV, and hold also at FF. The SRAM views are derated by
10% because they are typical only, so their figures are estimates. The SDC is in
ps and fF. SLVT cells are at most 35% of the instances, and LVT is not
restricted.

Apart from the reset synchronizers, the only crossing between the clocks is the
APB request and acknowledge handshake. Address and data are held stable while
the synchronized request or acknowledge is seen.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``clk_core``
     - ``clk_apb``
     - Use
   * - ``func``
     - 0
     - 888 ps
     - 5,000 ps
     - mission mode
   * - ``shift``
     - 1
     - 5,000 ps
     - 5,000 ps
     - scan shift

Every flip-flop is a scan flip-flop, and every clock gate is an ICG whose test
enable is ``scan_en``. A tile has four chains. The parent has four ``clk_core``
chains and one ``clk_apb`` chain, so the top has 37. The flow's own SDC leaves
``scan_en`` free, so that shift paths through the clock gates are timed and
repaired. The sign-off modes set it by case analysis.

Resets
~~~~~~

ASAP7 scan flip-flops have no asynchronous reset, so every register uses a
synchronous reset. ``rst_core_n`` and ``rst_apb_n`` are asynchronous inputs of
the top. Each is synchronized in its own domain by a two-stage synchronizer. The
synchronized core reset is registered once more for each tile and enters the
tile as its ``rst_core_n``. The tile registers it at its inner edge and fans it
out through two further register levels, one cycle a level, so no reset path
crosses a tile in part of a cycle. The enable of every clock gate includes the
synchronous reset, so gated registers are reset too.

.. list-table::
   :header-rows: 1

   * - Register
     - Edge, from the one that first samples the top pin low or high
   * - first synchronizer stage
     - 1
   * - second synchronizer stage (the parent's synchronized reset)
     - 2
   * - per-tile reset register, the tile's ``rst_core_n`` pin
     - 3
   * - tile edge register
     - 4
   * - tile tree, first and second level
     - 5 and 6
   * - every tile register takes or leaves reset
     - 7
   * - parent ready (STATUS.core_ready) after release
     - 18

A late resolution of the first synchronizer stage adds one edge to every row.
The top's ``rst_core_n`` must be low for at least two ``clk_core`` cycles to be
seen. The parent refuses APB accesses, and holds the dwell scheduler, the
controller and the result collector idle, until 16 cycles after its
synchronized reset has risen. The tiles have then been out of reset for 11
cycles, so no access or dwell reaches a tile in reset.

A reset of one domain alone leaves the other running.

A core reset clears every core register of the parent and the tiles, including
the codes, the merge state, the training state and the controller's copies.
Codes return to their reset values and the ``ad_`` outputs to their idle
values. The SRAM contents are kept. The core end of the APB crossing is not
cleared by a core reset. It answers every request that it accepts while the
core domain is in reset or not yet ready with an error and executes nothing. An
access under way when the core reset asserts is answered with an error, and a
write may or may not have taken effect.

An APB reset clears the APB side of the crossing and holds ``apb_pready`` low
while it lasts. The core end's pending state is cleared by the APB reset
synchronized into ``clk_core``. Training, dwells and merges go on. An access cut
off by the APB reset may or may not be executed, and its answer is discarded
because its sequence tag no longer matches. After the reset the APB side raises
no request until it sees the core end idle and the acknowledge low.

The outcome of an access in each window is given in *Interface*, section
"Resets".

Floorplan and clocking
----------------------

The subsystem is a strip along x, with the front end at y = 0 and the adapter
at the top edge. Tiles T0 to T3 lie left of the center block and T4 to T7 right
of it, all in R0 with their long side along the strip. The derivation of the
sizes is given under "Sizes and budgets".

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
   * - T0, T1, T2, T3
     - 0, 109, 218, 327, each 104 long
     - 2 to 54
   * - center block
     - 436 to 1,236
     - 0 to 60
   * - T4, T5, T6, T7
     - 1,241, 1,350, 1,459, 1,568, each 104 long
     - 2 to 54
   * - front-end band of parent rows, below the tiles
     - tile spans
     - 0 to 2
   * - parent corridor along the inner edges
     - 0 to 1,672
     - 54 to 60

Channels between tiles, and between a tile and the center block, are 5 um. The
2 um band along the front-end edge holds one buffer for every top ``fe_`` port,
because a port must meet a buffer and not only a macro pin. Parent repeaters for
the long buses stand in the corridor and the channels.

Tile
~~~~

Each comparator's lane lies in a column above its pin group, with S0 at the
outer edge and the snapshot and result stream near the inner edge. The
front-end pins lie on the outer long edge in wire and comparator order, w0 c0
w1 c1 w2 c2 w3 c3 w4 c4 w5. A comparator group holds 116 pins (its
``fe_rx_data``, ``fe_rx_mon``, ``fe_tx_data`` and four settings), and a wire
group holds 9 (its equalization and skew codes), 634 in all. Every ``fe_``
output is driven from a flip-flop at the outer edge, and every ``fe_``
input meets a buffer and then a flip-flop. The ``res_``, ``cfg_``, ``dwl_``,
``scan_`` and reset pins, about 100, lie on the inner long edge. Pins on both
edges use M3 and M5.

Center block
~~~~~~~~~~~~

The center block is 800 um long and spans the height of the strip. Its twenty
``fakeram_256x64`` SRAMs (16.72 by 42 um, pins on one long side) stand upright
in one row, in ten pairs at a pitch of 80 um. The two SRAMs of a pair are
placed MY then R0, so their pin edges face a shared channel that holds the
pair's merge logic. The banks of tile pairs 0 and 1 lie in the left half and
those of tile pairs 2 and 3 in the right half, nearest their tiles. The gradient
controller and the result collector lie at the middle, next to the corridor.
The ``ad_``, ``apb_`` and ``scan_`` ports lie on the adapter edge at the
middle.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1 to M5
     - tile signals, tile pins on M3 and M5
   * - M5, M6
     - tile straps, the M6 straps being the tile's supply pins
   * - M4, M6
     - parent buses along the strip, in the corridor (M4 and M6) and over the
       tiles between their M6 straps (M6)
   * - up to M7
     - parent signals, parent straps on M7
   * - M8, M9
     - power only

The project writes the tile abstract itself. Its M6 straps are supply pins, and
M6 is blocked only where they lie, so the parent's buses can pass over the
tiles. The flow's stock abstract blocks every used layer over the whole tile.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk_core`` enters at the middle of the front-end edge, about 836 um from the
far ends of T0 and T7. Each tile has its own tree. The top's tree drives the
eight tile clock pins with equal delay and balances the parent's registers to
the tiles' internal register latency, not to the tile clock pins. The SRAM clock
pins hang on the register tree rather than on the tree builder's macro tree,
at a net that arrives 60 ps before the registers' mean, so that the SRAMs'
50 ps input hold needs few buffers. ``clk_apb`` serves the APB slave and its
end of the crossing only. Insertion delay and skew are measured by the
project's own script (``make -f flow/top/route_flow.mk clock-check``) at the
slow corner, on the routed top's extracted parasitics, against these
targets:

- each tile's internal register arrival (its clock pin's arrival plus the
  tile's internal latency, the largest clock tree path of its slow view)
  lies within 60 ps of the mean arrival of the parent's ``clk_core``
  registers, the share of the inner-edge budget left for skew and OCV;
- each SRAM clock pin arrives before that mean, by at most 120 ps;
- every register, tile clock pin and SRAM clock pin has a clock arrival.

The spread of the parent's register arrivals is reported and not judged,
since useful skew at the clock gates moves some branches later on purpose.
The tile's port registers are held to sign-off's skew window by sign-off's
own clock check.

Power grid
----------

Supply enters only through bumps at 50 um pitch in one row along y = 30 um,
alternating VDD and VSS, about 33 in all. Each bump is modeled as source points
on the M9 straps under a 20 um pad. A rail's bumps are thus 100 um apart, and
at each end of the strip a rail's last bump feeds a one-sided run of up to
about 90 um. The end tiles T0 and T7 are therefore judged on their own, and the
grid is made denser there if they need it.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
   * - tile
     - M1 and M2 followpins, M5 straps that stop clear of the pin slots on both
       long edges, M6 straps that are the supply pins and take at most a
       quarter of M6
   * - SRAM
     - M5 straps across its M4 supply pins
   * - top
     - its own M6 straps, M7 straps onto them and onto the tiles' M6 pins, and
       M8 and M9 meshes over most of their layers

Via cut pitches on V6 and V8 follow the deck.

The peak workload is all eight tiles counting every class on PRBS31 while the
maps merge. Each SRAM counts 5 mW in all, as if accessed every cycle, with the
clock power of its Liberty view included, so the twenty SRAMs draw 100 mW.
Spread along the center block they load each of its eight VDD bumps with about
18 mA at 0.7 V, an estimate until the first placement gives the block's drop.

Sizes and budgets
-----------------

Outline
~~~~~~~

The tile outline is its placed cell area over 0.58, at 2:1. The estimate of
20,000 instances at about 0.157 um\ :sup:`2` each gives about 3,140 um\ :sup:`2`
of cells, an outline of 5,410 um\ :sup:`2` and thus 104 by 52 um. The outline
is recomputed from the first placement.

The strip is 2 um of band, 52 um of tile and 6 um of corridor, 60 um high.
Eight tiles of 104 um, six 5 um channels between tiles and two 5 um channels to
the center block take 872 um. The center block takes the rest of a 28:1 strip,
about 808 um, rounded to 800 um. The strip is 1,672 by 60 um, 27.9:1.

About 100 inner-edge signals a tile, four tiles a side, bring about 400 parent
wires to each end of the center block. The 6 um corridor offers about 220
lengthwise tracks (125 on M4 and 93 on M6). Over a tile M6 has about 810
tracks, of which the straps take at most a quarter, so the buses run over the
tiles and the corridor carries the rest and the repeaters.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit dce6129, at which the bench, the mutant runs and
coverage pass at both levels and both levels meet the placement timing
target. After the freeze an RTL change needs a reason from a report, a
review or a failing test. At 58% utilization the tile's first placement set
its die at 121.446 by 60.480 um (2.008:1), and the strip that follows is
1,950.534 by 69.660 um (28.0:1), with channels of 5.130 um between tiles.

Settings loop
~~~~~~~~~~~~~

The settings loop runs from the close of a dwell (cycle 0, the last fold) to
the new code in the front-end register of the farthest tile. Its limit is 9
cycles without contention.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 1
     - tile snapshot
   * - 2
     - sign word in the tile's ``res_`` output register
   * - 3
     - parent result input register, after up to 800 um of repeated wire
   * - 4
     - the controller's local copy of the sign word, one for each tile
   * - 5
     - step beat in the controller's ``cfg_`` issue register
   * - 6
     - corridor register of the tile's ``cfg_`` bus, driving the tile's pins
   * - 7
     - tile ``cfg_`` input register
   * - 8
     - setting register updated, seen at the ``fe_`` port

The first placement of the top missed the inner-edge budget on the ``cfg_``
bus of the outer tiles by up to 1.5 ns, because the bus runs up to 950 um
from the controller. The parent therefore registers the ``cfg_`` bus once more
each way between the center block and each tile, which is the plan's fallback.
The placement after that change still missed by 0.9 ns, because the
controller's logic for each tile took the sign word, the phase and the APB
beat from the middle of the strip in the same cycle as its step. Each tile's
part of the controller therefore works from registered copies of those
broadcasts and reports its settled flag and issued beats from registers, so
that it can sit near the tile's corridor. The loop takes 8 cycles against the
limit of 9 (measured by the testbench as ``settings_loop_cycles``).

Absorption
~~~~~~~~~~

The parent must absorb all 40 results of a dwell (eight tiles, five
comparators) within 96 cycles of its close.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle at ``P = 4``
     - Cycle at ``P = 8``
   * - sign word in the parent's result input register
     - 3
     - 3
   * - last class beat in the result input register
     - 13
     - 23
   * - count of comparator 4 at its bank
     - 14
     - 24
   * - last merge write of the two tiles that share the bank
     - about 20
     - about 30
   * - limit
     - 96
     - 96

Each bank takes two merges a dwell, one from each tile of its pair, in turn.
A read-modify-write takes five cycles of the bank (read, capture, add,
modify, write), of which two use the single SRAM port, so a bank is busy for
ten cycles of every dwell of at least 142 cycles. An APB access that a merge
meets can delay it by one read-modify-write at most, that is by up to four
cycles. The ABSORB register counts from cycle 3, so the time from the close is
ABSORB plus 3 cycles. The testbench reports that time as ``absorb_cycles``.
When ``S`` or ``L`` differ between tiles, the 96 cycles count from the latest
close, and ABSORB includes the spread between closes.

Boundary timing
~~~~~~~~~~~~~~~

Every ``fe_``, ``res_``, ``cfg_`` and ``dwl_`` port meets a buffer and then a
flip-flop at the tile edge. The budgets in picoseconds are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Period
     - Outside
     - Uncertainty
     - Inside
   * - ``fe_``
     - 888
     - 310
     - 27
     - 551, the top's port buffer and the tile's edge path
   * - ``ad_``
     - 888
     - 400
     - 27
     - 461
   * - ``apb_``
     - 5,000
     - 2,500
     - 27
     - 2,473
   * - ``res_``, ``cfg_``, ``dwl_``
     - 888
     - none
     - 27
     - 230 tile, 570 parent, 60 skew and OCV, 1 spare
   * - every port in ``shift``
     - 5,000
     - 2,000
     - 27
     - 2,973

On the inner edge the ``res_`` register in T0 and its capture register about
800 um away share little of the clock tree. The 60 ps cover the 5% derates on
the unshared part. The top's tree balances the parent's registers to the
tiles' internal latency for this reason. Tile-to-parent paths are timed flat by
the project's own script.

The clock insertion delay ``L`` along the strip, up to about 836 um of tree
from the clock port, does not appear in the outer budgets. They count from the
mean clock arrival at the port registers (the sign-off's ``at_mean_arrival``),
so the front end must launch and capture at that leaf phase. If it used the
clock as it enters the strip, an ``ad_`` output would have 461 ps for ``L``,
clock-to-output and buffer, and an ``fe_`` output 551 ps. Inputs that change
right after that edge would need a hold delay of about ``L`` on each of the
2,560 receive bits. How the front end receives the leaf phase, for example a
clock returned from each tile's leaf, is open.

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times the peak workload's power. Static drop
scales with current, so at the workload's own power the limit is 2.4%. The
drops of the two levels add, and the limit is split between them.

.. list-table::
   :header-rows: 1

   * - Part
     - At 1.25 times peak
     - At peak
   * - tile, from its M6 pins to every cell
     - 0.75%
     - 0.6%
   * - top, from the bumps to every tile M6 pin and SRAM pin
     - 2.25%
     - 1.8%
   * - whole path
     - 3.0%
     - 2.4%

The project's own report gives the drop at each tile and each SRAM from the
sign-off's IR figures. The center block's drop is estimated at the first
placement, before its floorplan is settled.
