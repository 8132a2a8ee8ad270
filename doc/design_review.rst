Design Review
=============

The plan of the link-training and eye-margin subsystem was reviewed against its
requirements before any design work. Concrete cases were worked through it
step by step: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the hazards of the
design itself. Only faults shown with a failing case are listed. Each was fixed
in the plan unless it is marked open, and the fix stands in the *Specification*
and the *Interface*. The last column names the bench run or flow run that
covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A code whose sign is zero in every dwell only holds, never reaches a
       limit and never settles, so training never ends. This happens with a
       clean eye (all counts 0 in a 128-cycle dwell), with classes that
       saturate together at 65,535, with a wire code that no sign steers, and
       with classes that the codeword walk never produces. The parent also
       could not see a code at its limit, because the tile saturates silently.
     - high
     - The controller keeps a copy of every trained code. A code settles after
       ``N`` dwells in a row whose steps alternate or hold, or when it sits at a
       limit and is stepped outward. Unsteered codes settle when their phase
       starts. A ceiling on dwells per phase sets the fail flag. Training runs
       on PRBS31.
     - bench: training with a clean eye, training with a code driven to its
       limit, training with one tile that never settles (ceiling and fail flag)
   * - R2
     - A reset of one domain alone breaks the APB crossing. A short core reset
       in mid-transfer clears the acknowledge, and the request still high is
       taken again, so a write executes twice. An APB reset followed by a new
       access lets the old answer complete the new access. An APB reset clears
       address and data that the core is using. The APB side sees a core reset
       only through a synchronizer, up to two APB cycles late, so it cannot
       refuse exactly the accesses made during the reset.
     - high
     - The core end copies the command when it accepts it, decides in the core
       domain whether to execute or refuse, and refuses while the core is in
       reset. Requests and answers carry a sequence tag. After an APB reset no
       request is raised until both ends are idle.
     - bench: each reset alone starting in each of the four handshake phases,
       in mid-traffic, and an access in the first cycle after each reset ends
   * - R3
     - The inner-edge budget had no room for skew. Tile 250 ps, parent 610 ps
       and 27 ps of uncertainty took 887 of 888 ps, while the 5% derates on the
       unshared clock tree between a ``res_`` register in T0 and its capture
       register 800 um away cost about 45 ps.
     - medium
     - Tile 230 ps, parent 570 ps, 60 ps for skew and OCV. The top's tree
       balances the parent's registers to the tiles' internal latency. One
       corridor register each way is the fallback, with a settings loop of 8
       cycles.
     - flow: flat timing script on the placed and on the routed top, ``res_``,
       ``cfg_`` and ``dwl_`` paths of every tile at SS and FF
   * - R4
     - The 8 x 634 top ``fe_`` ports met only tile pins, so no buffer stood
       between port and logic, and the tiles at y = 0 left no room for one.
     - medium
     - A 2 um band of parent rows along the front-end edge holds one buffer a
       port. Every tile port also has a buffer before its edge register.
     - sign-off electrical check of port buffers at both levels, and the
       310 ps budgets at the top with the buffers in
   * - R5
     - The parent's 13,000 instances left out about 5,100 port buffers, about
       4,000 bus repeaters and up to about 7,400 SRAM hold buffers (five for
       each of 74 inputs on 20 SRAMs), about 27,000 with its 11,000 logic
       cells.
     - medium
     - The SRAM clock pins leave the tree builder's macro tree, which came
       ahead of the registers, and hang on the register tree at a net that
       arrives 60 ps before the registers' mean, so that the SRAMs' 50 ps
       input hold needs few buffers. The parent's size is corrected from the
       first placement, without padding or removing function.
     - flow: instance count by kind (logic, port buffers, repeaters, hold
       buffers, taps) at the first placement of the top, in its run record
   * - R6
     - The tile's synchronous reset reached its about 3,600 registers in about
       260 ps at SS, against a 251 ps share of the cycle.
     - medium
     - The tile registers its reset at the inner edge and fans it out through a
       register tree, one cycle a level. The specification states the latency.
     - flow: tile timing at SS; bench: assertion of the stated reset latency
   * - R7
     - A setting register behind a clock gate enabled only by its ``cfg_``
       write is never clocked in reset, so it keeps X and drives X onto
       ``fe_``.
     - medium
     - The enable of every clock gate includes the synchronous reset.
     - four-state Icarus run, no control output unknown after reset
   * - R8
     - The requirements ask for a sampling phase per comparator, and the plan
       had only the monitor phase.
     - medium
     - A 5-bit sampling phase per comparator on ``fe_cmp_phase``, which brings
       a tile to 634 front-end ports.
     - bench: write and read-back of every setting register, checked at the
       ``fe_`` ports
   * - R9
     - The flow's stock abstract blocks every used layer over the tile, so
       about 400 bus wires a side would compete for about 220 corridor
       tracks.
     - medium
     - The project writes the tile abstract, with its M6 straps as supply pins
       and M6 blocked only where they lie.
     - flow: global route of the top with zero overflow; sign-off grid check
       of the top reaching every tile's M6 pins
   * - R10
     - A 32-bit APB write to a 64-bit word is a read and a write, and a merge
       between the two is overwritten.
     - medium
     - The APB write is an atomic read-modify-write, with no merge between its
       read and its write.
     - bench: APB map writes and reads colliding with merges on the same bank
       and on the same word
   * - R11
     - With ``scan_en`` held at 1 no clock edge passes the ICGs in the timer,
       so the flow neither times nor repairs the shift paths of gated
       registers, and hold fails at FF in sign-off.
     - medium
     - The flow's SDC leaves ``scan_en`` free, and the sign-off modes set it by
       case analysis.
     - sign-off timing in the ``shift`` mode at FF, both levels
   * - R12
     - The SRAM Liberty view already charges about 3 mW of clock power at
       1.125 GHz, so 5 mW on top would count about 60 mW twice.
     - low
     - Each SRAM counts 5 mW in all, its Liberty power included.
     - flow: macro power in the power report against 20 x 5 mW, in the IR run
       record
   * - R13
     - At each end of the strip a rail's last bump feeds up to about 90 um
       alone, which roughly triples the lateral drop at T0 and T7.
     - low
     - T0 and T7 are judged on their own, with a denser grid if they need it.
     - flow: drop per tile and per SRAM from the sign-off IR figures
   * - R14
     - Ten SRAMs at 5 mW packed into about 230 um draw about 30 mA per VDD bump,
       an estimated 1.65% against the 1.8% share of the top.
     - low
     - The SRAM pairs are spread along the whole center block, and its drop is
       estimated at the first placement.
     - flow: early static IR analysis of the placed top with bump sources and
       estimated power

Second review
-------------

The changed plan was reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - On PRBS31 the current bit is independent of the bits before it, so a
       data-slicer offset changes every class count alike. No difference of
       classes shows the sign of the offset, and offset steps taken from class
       differences follow noise.
     - high
     - The offset phase runs mirrored pairs of dwells, with the monitor at
       ``+m`` and then at ``-m``. One step is made a pair, on the sign of the
       difference of the two total counts (``D_off``).
     - bench: offset training with a positive and with a negative slicer
       offset in the front-end model
   * - S2
     - The port budgets leave out the clock insertion delay ``L`` along the
       strip. Counted from the clock at the port, an ``ad_`` output has
       888 - 27 - 400 = 461 ps for ``L``, clock-to-output and buffer, and an
       ``fe_`` output 551 ps. Inputs that change right after that edge need a
       hold delay of about ``L`` on 2,560 receive bits.
     - medium
     - Open. The budgets count from the mean clock arrival at the port
       registers (the sign-off's ``at_mean_arrival``), so the front end must
       launch and capture at that leaf phase. How the front end receives it,
       for example a clock returned from each tile's leaf, is not yet decided.
     - not yet covered
   * - S3
     - An APB access just after a core reset reaches a tile that is still in
       reset behind the parent's per-tile register, the tile edge register and
       two tree levels, so a write to it is lost.
     - medium
     - The core end refuses accesses, and the dwell scheduler, controller and
       result collector stay idle, until 16 cycles after the parent's
       synchronized reset has risen (STATUS.core_ready).
     - bench: an access to a tile register in the first cycle after a core
       reset ends, and at the first ready cycle
   * - S4
     - A comparator stuck at 0 seeds the PRBS31 checker with zeros. The
       checker then predicts zeros forever, so a dead lane shows a clean eye.
     - high
     - A seed whose 31 state bits are all zeros or all ones is rejected (in
       walk mode, a word of all zeros or all ones). Every bit of a word checked while unlocked counts as
       an error, and an unlocked checker in training sets the tile's fail flag.
     - bench: one comparator stuck at 0 and one stuck at 1, in training and in
       a sweep
