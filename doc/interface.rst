Interface
=========

This document gives what is seen at the ports and registers of ``ltm_tile`` and
``ltm_top``. Every port is sampled and driven on the rising edge of its clock.
All reset inputs are active low. ``P`` is ``PATTERN_CLASSES`` from ``ltm_pkg``
and ``B = log2(P)``. Comparators are numbered ``k = 0..4``, wires ``w = 0..5``,
tiles ``t = 0..7`` and tile pairs ``p = 0..3``.

Tile ports
----------

Every input below except ``scan_in`` and ``scan_en`` is registered at the
tile's edge before any logic, and every output comes straight from a
flip-flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     - --
     - core clock, 888 ps
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - synchronous reset from the parent's per-tile reset register
   * - ``fe_rx_data``
     - in
     - 160
     - ``clk_core``
     - data-slicer word of comparator ``k`` in ``[32k+31:32k]``, bit 0 first in time
   * - ``fe_rx_mon``
     - in
     - 160
     - ``clk_core``
     - monitor-slicer word, same layout
   * - ``fe_tx_data``
     - out
     - 160
     - ``clk_core``
     - sweep pattern of subchannel ``k`` in ``[32k+31:32k]``, bit 0 first in time
   * - ``fe_cmp_offset``
     - out
     - 30
     - ``clk_core``
     - data-slicer offset of comparator ``k`` in ``[6k+5:6k]``
   * - ``fe_cmp_phase``
     - out
     - 25
     - ``clk_core``
     - sampling phase of comparator ``k`` in ``[5k+4:5k]``
   * - ``fe_mon_phase``
     - out
     - 25
     - ``clk_core``
     - monitor phase of comparator ``k`` in ``[5k+4:5k]``
   * - ``fe_mon_offset``
     - out
     - 20
     - ``clk_core``
     - monitor offset of comparator ``k`` in ``[4k+3:4k]``, two's complement,
       relative to the data-slicer threshold
   * - ``fe_wire_eq``
     - out
     - 24
     - ``clk_core``
     - equalization code of wire ``w`` in ``[4w+3:4w]``
   * - ``fe_wire_skew``
     - out
     - 30
     - ``clk_core``
     - skew code of wire ``w`` in ``[5w+4:5w]``
   * - ``res_data``
     - out
     - 32
     - ``clk_core``
     - result beat
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - a result beat is on ``res_data``
   * - ``res_last``
     - out
     - 1
     - ``clk_core``
     - last beat of a stream
   * - ``res_kind``
     - out
     - 2
     - ``clk_core``
     - 0 sign word, 1 class counts, 2 bit-error counts
   * - ``cfg_valid``
     - in
     - 1
     - ``clk_core``
     - a configuration beat is present
   * - ``cfg_write``
     - in
     - 1
     - ``clk_core``
     - 1 for a write, 0 for a read
   * - ``cfg_step``
     - in
     - 1
     - ``clk_core``
     - the beat is a step vector; ``cfg_write`` is then ignored
   * - ``cfg_addr``
     - in
     - 8
     - ``clk_core``
     - register address (tile register map below)
   * - ``cfg_wdata``
     - in
     - 16
     - ``clk_core``
     - write data or step vector
   * - ``cfg_rdata``
     - out
     - 16
     - ``clk_core``
     - read data, valid with ``cfg_rvalid``
   * - ``cfg_rvalid``
     - out
     - 1
     - ``clk_core``
     - read answer
   * - ``dwl_start``
     - in
     - 1
     - ``clk_core``
     - start a dwell at the point below
   * - ``dwl_mode``
     - in
     - 1
     - ``clk_core``
     - pattern of the dwell: 0 PRBS31, 1 codeword walk
   * - ``dwl_phase``
     - in
     - 5
     - ``clk_core``
     - monitor phase of the point
   * - ``dwl_offset``
     - in
     - 4
     - ``clk_core``
     - monitor offset of the point
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 4
     - shift clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - shift clock
     - scan chain outputs, tied low in the RTL and connected by the scan stitch

Top ports
---------

Each ``fe_`` port of the top is eight times as wide as the tile's, with tile
``t`` in the ``t``-th slice (for example ``fe_rx_data[160t+159:160t]``). A
buffer sits between every top ``fe_`` port and the tile pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     - --
     - core clock, 1.125 GHz, the front end's divided receive clock
   * - ``clk_apb``
     - in
     - 1
     - --
     - APB clock, 200 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - APB domain reset
   * - ``fe_*``
     - both
     - 8 x 634
     - ``clk_core``
     - the tiles' front-end ports
   * - ``ad_train_start``
     - in
     - 1
     - ``clk_core``
     - a rising edge starts training, and an edge before the core is ready
       or while a command runs is ignored
   * - ``ad_busy``
     - out
     - 1
     - ``clk_core``
     - training, a sweep, a single dwell or a map clear is running
   * - ``ad_done``
     - out
     - 1
     - ``clk_core``
     - the last training run has ended; cleared when training starts
   * - ``ad_fail``
     - out
     - 8
     - ``clk_core``
     - per tile, set when a phase hits its ceiling or a comparator loses
       lock in training, and cleared when training starts
   * - ``ad_irq``
     - out
     - 1
     - ``clk_core``
     - an enabled interrupt is pending
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``clk_apb``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 16
     - ``clk_apb``
     - byte address, 32-bit aligned
   * - ``apb_pwdata``
     - in
     - 32
     - ``clk_apb``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``clk_apb``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``clk_apb``
     - the access phase ends
   * - ``apb_pslverr``
     - out
     - 1
     - ``clk_apb``
     - the access was refused, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37 each
     - shift clock
     - chain ``4t+c`` is chain ``c`` of tile ``t``; 32 to 35 are the parent's
       ``clk_core`` chains and 36 its ``clk_apb`` chain

Port timing
~~~~~~~~~~~

The top's port budgets count from the mean arrival of the port's clock at
the parent's registers, not from the clock at its pin. The time outside the
subsystem is, in picoseconds:

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Outside
   * - ``fe_*``
     - ``func``
     - ``clk_core``
     - 310
   * - ``ad_*``, and ``scan_in`` and ``scan_out`` 0 to 35 (hold only)
     - ``func``
     - ``clk_core``
     - 400
   * - ``apb_*``, and ``scan_in`` and ``scan_out`` 36 (hold only)
     - ``func``
     - ``clk_apb``
     - 2,500
   * - every port
     - ``shift``
     - the clock of its chain or logic
     - 2,000

No port gives that phase of ``clk_core``, so the ``fe_`` and ``ad_`` budgets
count from a phase that neither the front end nor the adapter receives.
Seen from ``clk_core`` at its pin, each is late by the clock's insertion
delay of ``clk_core``: 839.4 ps at SS, 662.7 ps at TT and 560.5 ps at FF on
the top's layout of record. At SS this is nearly the 888 ps period, so an
``ad_`` output that meets its budget is valid about one cycle after the
pin's edge. This is an open miss of the design. The reference register
differs between corners, so the hand-off gives one SDC for each mode and
corner; each names the register whose clock pin is that corner's
reference and gives that corner's insertion delay.

Tile data path
--------------

Sweep generator
~~~~~~~~~~~~~~~

In PRBS31 mode each subchannel sends the sequence ``b[n] = b[n-31] xor
b[n-28]``, 32 bits a cycle, bit ``i`` of the word being UI ``i``. After reset
the generator of subchannel ``k`` holds the bits ``b[-31]`` to ``b[-1]``
equal to the 31-bit value ``k+1``, with ``b[-31]`` as its least significant
bit, so that the first word is the next 32 bits of the sequence. The first
word is on ``fe_tx_data`` from edge ``E`` (see "Reset latency"). The generators
run in every cycle, whatever the mode.

In codeword-walk mode the word of subchannel ``k`` has bit ``i`` equal to bit
``k`` of the 5-bit number ``i``. Every cycle thus walks all 32 codewords of the
5b6w code in counting order. ``fe_tx_data`` follows the mode of the most recent
accepted ``dwl_start``, from two cycles after it. The mode after reset is
PRBS31.

Receive lane
~~~~~~~~~~~~

Each comparator has a pipeline of registered stages. The same rotation is used
for the data and the monitor words.

.. list-table::
   :header-rows: 1

   * - Stage
     - Contents
   * - S0
     - ``fe_rx_data`` and ``fe_rx_mon`` words of the comparator
   * - S1
     - aligned words ``a[i] = {cur, prev}[i + r]``, where ``cur`` is the S0 word,
       ``prev`` the S0 word one cycle older and ``r`` the comparator's
       rotation register
   * - S2
     - error mask, and one disagreement mask per class
   * - S3
     - popcounts (0 to 32) of the error mask and of each class mask
   * - S4
     - 24-bit saturating counters, each adding its popcount in one cycle

A word captured by S0 at edge ``e`` is folded into the counters at edge
``e+4``.

Checker
~~~~~~~

The checker of each comparator is unlocked after reset, after a change of
pattern mode and after a reseed. While unlocked it takes the aligned data word
as its seed. On a change of pattern mode the checker seeds from the S0 capture
at edge ``A - 1``, which still holds the old pattern, so it locks through a
reseed. In PRBS31 mode the seed is accepted when bits 31 to 1 are neither
all zeros nor all ones, and the checker then predicts each later word from its own state with the
PRBS31 recurrence. In walk mode the seed is accepted when it is neither all
zeros nor all ones, and every later word is predicted equal to the seed. A word
for which the checker is unlocked, including the word it seeds from, has all 32
bits counted as errors. A comparator stuck at either level thus reports errors
in every bit and never locks.

Errors of a locked checker are summed over fixed windows of 16 cycles. Let
``E`` be the edge at which the tile's registers leave reset (see "Reset
latency"). Window ``n`` is summed at the 16 edges from ``E+16n`` to
``E+16n+15``, and so holds the error masks of the words captured by S0 at edges
``E+16n-4`` to ``E+16n+11``. When a window's sum exceeds the reseed threshold,
the checker is unlocked in the following cycle and takes its seed at edge
``E+16n+16``.

Pattern classes
~~~~~~~~~~~~~~~

Bit ``i`` of an aligned word has the class formed by the ``B`` data bits that
precede it in time, the nearest one least significant. For ``B = 2`` the class
is ``2*d[n-2] + d[n-1]``. For bit 0 these bits come from the previous aligned
word. A bit disagrees when its aligned data and monitor bits differ, and it is
counted in its class counter. Every class occurs in PRBS31.

Dwell
~~~~~

A dwell is started by ``dwl_start``, which is accepted when no dwell is
settling or counting. A ``dwl_start`` that arrives while a dwell settles or
counts is ignored. Let ``A`` be the first edge at which ``fe_mon_phase`` and
``fe_mon_offset`` of all five comparators show the dwell's point; ``A`` is two
cycles after the tile pin sees ``dwl_start``. The dwell counts the aligned words
formed from the S0 captures at edges ``A+S+1`` to ``A+S+L``, where ``S`` is the
settle register and ``L`` the dwell length register. A dwell takes ``S`` when
it starts and ``L`` when its counting starts. ``L`` below 128 counts 128 words,
and ``L`` is at most ``2^20 - 1``. Counters restart from zero with the first
counted word.

The dwell closes at the edge that folds its last word (cycle 0). At cycle 1
every counter is copied into the snapshot, shifted right by ``result_shift``
and saturated to 16 bits. At cycle 2 the sign word is on ``res_data``. A new
dwell may start while the results stream.

Result stream
~~~~~~~~~~~~~

One beat a cycle, with ``res_valid`` high, from cycle 2:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``res_kind``
     - ``res_data``
   * - 0
     - 0
     - sign word
   * - 1 to ``5P/2``
     - 1
     - class counts, comparator 0 first; in each beat class ``2j`` in
       ``[15:0]`` and class ``2j+1`` in ``[31:16]``
   * - ``5P/2 + 1`` to ``5P/2 + 3``
     - 2
     - bit-error counts of comparators 0 and 1, 2 and 3, then 4 in ``[15:0]``
       with ``[31:16]`` zero

``res_last`` is high on the final beat. A stream is 14 beats at ``P = 4`` and
24 at ``P = 8``.

Sign word
~~~~~~~~~

Let ``C[c]`` be a comparator's snapshot class counts and ``R[h2][h1]`` the sum
of the classes whose two nearest preceding bits are ``h2, h1``. Let ``T`` be
the sum of all ``C[c]``, and ``T'`` the same comparator's ``T`` of the previous
dwell (0 after reset).

.. list-table::
   :header-rows: 1

   * - Difference
     - Definition
     - Steers
   * - ``D_skew``
     - ``R[0][1] - R[1][0]``
     - skew code of wire ``k``
   * - ``D_eq``
     - ``R[0][1] + R[1][0] - R[0][0] - R[1][1]``
     - equalization code of wire ``k``
   * - ``D_off``
     - ``T - T'``
     - data-slicer offset of comparator ``k``

For comparator ``k`` the bits ``[6k+5:6k]`` are, from the lowest: ``D_skew <
0``, ``D_skew = 0``, ``D_eq < 0``, ``D_eq = 0``, ``D_off < 0``, ``D_off = 0``.
Bit 30 is set when any comparator's checker was unlocked during a counted word
of the dwell. Bit 31 is zero.

Setting registers and tile register map
---------------------------------------

Each register is written by a ``cfg_`` write of its address and read by a
``cfg_`` read. A read at tile edge cycle ``c`` (the cycle the tile's input
register holds it) gives ``cfg_rvalid`` with ``cfg_rdata`` at cycle ``c+1``;
unused bits read as zero and an unmapped address reads zero. Writes to
read-only or unmapped addresses do nothing. A written setting register shows
its value at its ``fe_`` port one cycle after the input register holds the
write.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
     - Port
   * - ``0x00+k``
     - data-slicer offset, comparator ``k``
     - 6
     - 32
     - ``fe_cmp_offset``
   * - ``0x08+k``
     - sampling phase
     - 5
     - 0
     - ``fe_cmp_phase``
   * - ``0x10+k``
     - monitor phase
     - 5
     - 0
     - ``fe_mon_phase``
   * - ``0x18+k``
     - monitor offset
     - 4
     - 0
     - ``fe_mon_offset``
   * - ``0x20+w``
     - equalization, wire ``w``
     - 4
     - 0
     - ``fe_wire_eq``
   * - ``0x28+w``
     - skew, wire ``w``
     - 5
     - 16
     - ``fe_wire_skew``
   * - ``0x30+k``
     - aligner rotation ``r``
     - 5
     - 0
     - --
   * - ``0x40``
     - dwell length ``L``, bits 15 to 0
     - 16
     - 128
     - --
   * - ``0x41``
     - dwell length ``L``, bits 19 to 16
     - 4
     - 0
     - --
   * - ``0x42``
     - settle ``S`` in cycles
     - 8
     - 64
     - --
   * - ``0x43``
     - ``result_shift``
     - 4
     - 0
     - --
   * - ``0x44``
     - reseed threshold, errors in a 16-cycle window
     - 10
     - 64
     - --
   * - ``0x48``
     - status, read only: checker locked per comparator in ``[4:0]``, dwell
       settling or counting in ``[8]``, stream in progress in ``[9]``
     - 10
     - --
     - --
   * - ``0x50+k``
     - bit errors of comparator ``k`` in the last closed dwell, read only,
       after ``result_shift`` and saturated to 16 bits as in the result stream
     - 16
     - 0
     - --

A dwell writes its point into the monitor phase and monitor offset registers of
all five comparators. When a ``cfg_`` write to one of these registers is in the
input register in the same cycle as an accepted ``dwl_start``, the dwell's
point is written.

Step beats
~~~~~~~~~~

A beat with ``cfg_step`` carries one 2-bit step for every code of a group: 00
hold, 01 up by one, 10 down by one, 11 hold. Codes saturate at 0 and at their
largest value.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Group
     - Step of
   * - ``0x28``
     - skew codes
     - wire ``w`` in ``cfg_wdata[2w+1:2w]``
   * - ``0x20``
     - equalization codes
     - wire ``w`` in ``cfg_wdata[2w+1:2w]``
   * - ``0x00``
     - data-slicer offsets
     - comparator ``k`` in ``cfg_wdata[2k+1:2k]``

A step beat to any other address does nothing.

Resets
------

Reset latency
~~~~~~~~~~~~~

The tile registers ``rst_core_n`` at its inner edge and fans it out through two
further register levels. A tile register therefore takes its reset value at the
fourth rising edge at which the tile pin is low, and leaves reset at the
fourth edge after the pin has risen. The parent synchronizes ``rst_core_n`` in
two stages and registers the result once more for each tile. A reset pulse on
either reset input must last at least two cycles of its clock. It refuses APB
accesses, and keeps the dwell scheduler, the controller and the result
collector idle, until 16 cycles after its own synchronized reset has risen.
``STATUS.core_ready`` shows this. An access taken at the edge at which
``core_ready`` rises is still refused.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears every core register of the parent and the tiles: codes,
maps' merge state, training state and the controller's copies. The SRAM
contents are kept. The APB side keeps running, and the core end of the
crossing is not cleared by a core reset: it answers every request that it
accepts while the core domain is in reset, or not yet ready, with an error and
executes nothing. An access being executed when the core reset asserts is
answered with an error, and a write may or may not have taken effect.

An APB reset clears the APB side of the crossing. ``apb_pready`` stays low while
it lasts. The core end's pending state is cleared by the APB reset,
synchronized into ``clk_core``. An access cut off by an APB reset may or may
not be executed, and its answer is discarded. After an APB reset the APB side
raises no request until it sees the core end idle and its acknowledge low.

APB access
----------

The APB side takes an access, and copies its address and data, in the first
cycle of the access in which the APB side is idle. That is the setup phase
unless the previous access is still being released or the APB side is still
settling after a reset, and then a later cycle of the access phase.
``apb_pready`` is low until the core end answers, and rises for exactly one
cycle of the access phase. The request is raised at the ``clk_apb`` edge at
which the APB side takes the access. An idle core end takes it at the third
``clk_core`` edge after that one, or at the fourth when the first edge falls
within the synchronizer's resolution window, and decides at that edge whether
to execute the access or refuse it. Every request
carries a sequence tag that the answer echoes, and an answer whose tag does not
match is discarded.

APB address map
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Target
   * - ``0x0000`` to ``0x00FF``
     - control and status registers
   * - ``0x1000 + 0x400*t + 4*a``
     - tile ``t`` register ``a``, data in ``[15:0]``
   * - ``0x3000 + 4*a``
     - write to register ``a`` of all eight tiles; a read is refused
   * - ``0x4000 + 0x800*b + 8*w + 4*h``
     - map bank ``b = 5p + k``, word ``w``, half ``h`` (0 for bits 31 to 0)

Any other address is refused with ``apb_pslverr``.

Control and status registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
   * - ``0x00``
     - CTRL, write only, reads 0
     - ``[0]`` start training, ``[1]`` start sweep, ``[2]`` single dwell,
       ``[3]`` clear maps. A 1 starts the command, and a command written while
       busy is ignored. If several bits are 1, only the lowest starts.
   * - ``0x04``
     - STATUS, read only
     - ``[0]`` busy, ``[1]`` training done, ``[3:2]`` training phase (0 skew, 1
       equalization, 2 offset), ``[4]`` sweep done, ``[5]`` core ready,
       ``[15:8]`` fail per tile as on ``ad_fail``. The training phase is kept
       after training ends and is 0 after reset. Sweep done is cleared when
       the next sweep starts.
   * - ``0x08``
     - IRQ, write 1 to clear
     - ``[0]`` training done, ``[1]`` sweep done
   * - ``0x0C``
     - IRQ_EN
     - ``[1:0]``, reset 0
   * - ``0x10``
     - DWELL_CFG
     - ``[0]`` pattern of sweep and single dwells (0 PRBS31, 1 walk), read
       when a command starts
   * - ``0x14``
     - POINT
     - ``[4:0]`` phase, ``[11:8]`` offset of a single dwell, read when a
       command starts
   * - ``0x18``
     - TRAIN_CFG
     - ``[3:0]`` settle count ``N`` (reset 4), ``[10:8]`` mirror ``m`` (reset 4),
       ``[31:16]`` ceiling in dwells per phase (reset 64)
   * - ``0x1C``
     - TRAIN_POINT
     - ``[4:0]`` phase, ``[11:8]`` offset of the skew and equalization dwells
       (reset phase 0, offset 4)
   * - ``0x20``
     - DWELLS, read only
     - ``[15:0]`` dwells completed since reset, wrapping
   * - ``0x24``
     - ABSORB, read only
     - ``[7:0]`` for the latest merging dwell, the cycles from the cycle in
       which the parent's result input register holds the first sign word
       (cycle 3 of the dwell) to the cycle of the last of its 40 merge writes,
       saturating at 255

Other offsets of the block are refused. STATUS ``[4]`` and IRQ ``[1]`` are set
when a sweep ends, and a single dwell sets neither. TRAIN_CFG and TRAIN_POINT
can be written during training, and they apply from the next dwell.

Training
--------

Training runs the phases skew, equalization and offset in turn, for all eight
tiles at once, on PRBS31. In the skew and equalization phases every dwell is
at TRAIN_POINT. In the offset phase the dwells come in pairs at TRAIN_POINT's
phase: the first with monitor offset ``+m`` and the second with ``-m``. Only
the second dwell of a pair steers, so ``D_off`` is the total count below the
data threshold minus the total above it.

After each steering dwell the controller forms a step for every code of the
phase from the sign word of its tile: up when the difference is positive, down
when negative, hold when zero. Wire 5 has no comparator of its own and no sign
steers its codes, so they settle when their phase starts. Wire ``w`` for ``w <
5`` is steered by comparator ``w``.

The controller keeps a copy of every trained code, set by reset, by every
``cfg_`` write that reaches the tile and by its own steps with the tile's
saturation. For each code it counts steering dwells in a row whose step is a
hold or the opposite of the code's previous step; any other step restarts the
count. A code is settled when the count reaches ``N``, or when it sits at a
limit and its step points outward. The previous step is the code's last step
that was not a hold; the first such step of a phase, and any step in the same
direction as the previous one, restart the count. A settled code gets only holds for the rest
of the phase. A phase ends when every code of every tile has settled, or after
the ceiling's number of dwells, when every tile with an unsettled code gets its
fail flag. The count is compared with ``N`` after each steering dwell, and the
dwells of a phase with the ceiling after each dwell. A tile whose sign word
shows an unlocked checker in any training dwell also gets its fail flag.
Training ends after the offset phase.

Step beats have priority on a tile's ``cfg_`` port. An APB access to a tile
waits for the port and is issued as one beat. Beats take effect in the order
in which they are issued, and the controller's copy always equals the tile's
code once the beats have landed. The next training dwell's ``A`` is 16 cycles
after the latest tile's close, after the steps of the dwell have landed.

Sweeps and maps
---------------

A sweep runs one dwell at each of the 512 points, phase 0 to 31 and, within
each phase, offset 0 to 15, in DWELL_CFG's pattern. A single dwell runs at
POINT. Sweep and single dwells merge into the maps; training dwells do not.
In a sweep, a dwell's ``A`` is 10 cycles after the latest tile's close of the
previous dwell.

Bank ``b = 5p + k`` holds comparator ``k`` of tile ``2p`` at words 0 to 127 and
of tile ``2p+1`` at words 128 to 255. The word within a half is ``{phase[4:0],
offset[3:2]}`` and the 16-bit lane is ``offset[1:0]``, lane 0 in bits 15 to 0.
A merge adds the sum of the comparator's class counts, saturated to 16 bits,
into its lane with 16-bit saturation.

A bank serves merges first. An APB access to a map is served between merges,
and an APB write is a read of the 64-bit word followed by a write of it with
one half replaced, with no merge in between. An APB access and a merge on the
same word thus both take effect, in the order served. Clear maps writes zero to
every word of every bank; merges and APB map accesses wait for it.
