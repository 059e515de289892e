Design review
=============

Each finding of the design review, and each later finding of the project's
own (S and P rows), was worked as a concrete case, and the plan was changed
where the case held. C rows are the review of the cluster's clock distribution,
D rows defects seen at the ports after layout, and V rows the review of their
mend. The last column names the test or run that covers the case; its status
is kept in the README's results table and in the pending lists.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Row 0 re-read in strip 14 and row 31 in strip 0 reach the neighbour
       8 to 10 cycles after the strip that needs them starts, so a step takes
       684 to 688 cycles (5.95 updates per cycle against 6.0).
     - high
     - Row 0 is re-read in strip 13 and row 31 in the first four column
       pairs of strip 15. The specification shows the arrival cycles: a
       5-cycle wait before strip 0, none before strip 15, a 20-cycle drain,
       665 cycles a step (6.16).
     - cluster bench run ``workload`` with neighbour models at the link
       latency (``FIGURE updates_per_cycle``)
   * - R2
     - Counting 23 cycles from the east word puts word 83's write-back at
       28 cycles from its read, and the tile figure hides the same 5 cycles.
     - high
     - Both budgets count from each word's own arrival or read. The east
       operand is multiplied and added last. Tile latency 15, bank loop 22.
     - tile bench ``FIGURE tile_latency_cycles`` measured per word; the
       write-back assertion in ``katla_bank``
   * - R3
     - The platform's SRAM model ORs each write into the old word and starts
       unknown, so step 2 reads a corrupted value and March C- fails on a
       good array.
     - medium
     - The project's own model of ``fakeram_256x64`` replaces the word; the
       fault run uses it with one stuck bit.
     - every bench run; cluster bench runs ``mbist`` and ``mbist_fault``;
       ``make check-bist`` (the cluster netlist with all eight tile netlists in
       Icarus, clean and with one stuck bit in word 90 of macro 12), pass on
       the routed cluster's netlist with the routed tile's netlist
       (``cluster-signoff-1``)
   * - R4
     - A start toggle lets ``trst_n`` alone or ``rst_n`` alone start March
       C- mid-sweep, and ``rst_n`` clears the results while the
       synchronized done still reads 1.
     - high
     - Start is a level held while MBIST_START is in the instruction
       register; BIST starts only on a rising edge with no run active, the
       edge history is loaded for 4 cycles after ``rst_n``. The status is
       copied when the synchronized done rises and shown only if done is
       still high two falling ``tck`` edges later, so results that ``rst_n``
       cleared before the copy are dropped (D4); it is cleared only by
       ``trst_n`` or the next start.
     - cluster bench runs ``bist_reset`` (each reset alone in every cycle of
       the start and done transfers, fault-free), ``done_reset`` (``rst_n``
       alone in every cycle of the done transfer with a stuck bit) and
       ``bist_trst`` (``trst_n`` or Test-Logic-Reset during a BIST)
   * - R5
     - One cluster's reset loses a row and both neighbours wait forever; a
       reset between the two beats of a value shifts every later value by
       half.
     - medium
     - A first bit per lane marks beat 0 of a row and a receiver drops a
       partial row on it. ABORT clears waits and receivers; every cluster of
       the column is then restarted.
     - cluster bench run ``halo`` (neighbour reset at each beat, abort and
       restart); tile bench run ``halo_restart``
   * - R6
     - With ``rst_n`` asserted between two edges and ``fab_rx_valid`` high,
       ready and the parser's reset act at one edge, so a word is taken by a
       port whose logic is in reset.
     - medium
     - Ready is cleared from reset stage 1, and the logic behind it leaves
       reset at least one stage later.
     - cluster bench run ``reset_packet``
   * - R7
     - All 16 macros in one band load one row of bumps at 3.2 W/mm2, about
       5% drop against 1.8%.
     - high
     - Two bands of eight macros, north and south; wide M7 to M9 straps
       under every bump with spread sources; IR drop on the floorplan before
       placement is judged; budget split 2.1% cluster and 0.3% tile.
     - IR drop on the cluster floorplan (runs record
       ``cluster-ir-floorplan``); sign-off ``ir`` at the tile (0.095% in
       ``tile-signoff-3``) and at the cluster (0.795% in
       ``cluster-signoff-1``); ``scripts/check_ir_margin.py`` for the sum at
       1.25 times the power (1.112% against 3.0%, pass)
   * - R8
     - The tile's ``scan_out`` leaves a latch that opens on the falling
       edge, about 5.1 ns into a 10 ns shift period, against a 50% budget.
     - medium
     - The tile budgets ``scan_out`` at 40% and ``scan_in`` at 60% of the
       shift period.
     - tile shift-mode constraints; ``make check-flat-timing`` reports the
       chain hops between tiles in shift mode: on the routed databases all 84
       tile-to-tile hops and the 24 top hops meet setup and hold at both
       corners (``cluster-signoff-1``), and again on the eco3 and eco5
       databases (``own-checks-5``, ``own-checks-6``)
   * - R9
     - With one south band the upper tiles' north edges lie within 2 um of
       the cluster edge, with no room for 136 halo_n registers.
     - medium
     - The north band holds the halo_n edge registers.
     - ``scripts/check_cluster_floorplan.tcl`` (``make check-cluster-floorplan``), which
       finds the 144 halo_n edge registers (the 136 of the finding plus the receive
       valid and first bits) from the ports and fails if one lies outside the north band;
       pass on the routed cluster (``cluster-signoff-1``) and on the eco5 database
       (``own-checks-6``)
   * - S1
     - A read-back sent after a RUN waits for the run to end with
       ``fab_rx_ready`` low. If a neighbour is reset the run waits forever
       and the ABORT behind the read-back is never accepted.
     - high
     - During a run ``katla_cfg`` keeps accepting packets: ABORT and STATUS
       act at once, every other packet is answered BUSY. The host reads back
       after the done answer.
     - cluster bench run ``busy`` (ABORT while a sweep waits for a row that
       never comes)
   * - S2
     - Ready is held low only by reset stage 1. When stage 1 releases one
       edge before stage 2, a beat is counted as sent by the router while
       ``katla_cfg`` still samples reset, and the packet loses its header.
     - medium
     - ``fab_rx_ready`` is held low while stage 1 or stage 2 is active, so it
       rises only after ``katla_cfg`` has left reset.
     - cluster bench run ``reset_packet`` (assertion in every cycle of a
       packet at the minimum length, and a beat in the first cycle that
       ready is high)
   * - P1
     - The plan sizes the tile at 88 by 63 um from 3,300 um2 of cells. The
       synthesized tile has 3,516 um2 and scan adds 338 um2, so the core at
       60% is 94.9 by 67.8 um and the cluster outline grows to 448 by 244 um.
     - low
     - The core is sized by script from the synthesized netlist and its scan
       growth; the cluster outline follows the tile's LEF with channels kept
       under 12 um.
     - runs ``tile-synth-cts-2`` and ``cluster-place-1``; floorplan check
   * - P2
     - The top is planned at 18,000 cells and synthesizes to 25,020, mostly in
       the bank controllers' 64-bit read, multiplexer, write and load
       registers.
     - low
     - None: every register serves the bank loop or the load and read-back
       paths, and the count is within the ceiling of 36,000. Listed as open.
     - run ``cluster-synth-1``
   * - P3
     - With the planned grid and a bump array of 50 um, the static drop on the
       cluster floorplan reads 9.6% (VDD) and 15.4% (VSS) at the macros and
       1.9% and 3.4% at the tiles, against 2.1%.
     - high
     - A fifth bump row and denser M7 to M9 straps took the tiles from 5.7%
       to 1.9% and 3.4%. Still open: the analysis hangs each macro's current
       on one node, and the tile power is a vectorless estimate.
     - run ``cluster-ir-floorplan``
   * - P4
     - The configuration unit's read-back selects one tile's 64-bit word
       from banks spread along both bands in one clk period. The placement's
       estimate gave it +3.0 ps; the global route's parasitics -640.4 ps,
       and the routed cluster of ``cluster-route-4``, which was not repaired
       after global routing, -585.7 ps at sign-off.
     - medium
     - Repair of slew, capacitance and setup after global routing
       (``flow/cluster/grt_repair.tcl``) took the path to -16.4 ps before
       detailed routing; the ECO stage repairs the rest on the routed
       database. The ECO database of ``cluster-route-5`` missed by 97.6 ps at
       SS in sign-off (``cluster-signoff-2``, 45 endpoints), where the flow
       read +1.8 ps. Read path by path (``cluster-route-6``), the 100 ps
       came from the ECO stage itself, not from the read-back's length: a
       wire buffer that repair_design had made of a delay cell
       (``HB1xp67``, 147.6 ps and 359 ps of slew), a hold delay cell at the
       endpoint (106.3 ps) and a launch register clocked 104 ps after the
       capture register by a tree buffer standing 129 um from its loads
       (row P6). The ECO stage now gives the delay cells to hold repair
       alone, runs the clock-tree ECO as a stage of its own first, and keeps
       a setup margin of 25 ps for the nets that it makes, which have no
       parasitics until routed. The register stage in the read-back (an RTL
       change after freeze) was not made. Sign-off of the new database:
       setup +21.6 ps at SS, slack passes in every mode
       (``cluster-signoff-3``); 25 pins over the slew limit remain behind the
       ECO's new hold cells and wires (open).
     - runs ``cluster-route-5``, ``cluster-route-6``; sign-off ``slack``
       (``cluster-signoff-3``)
   * - P5
     - With the scan_out gate in the tile, scan_en reaches the next tile's
       scan input through a tile's scan_out. The flow SDC, which leaves
       scan_en free, timed that path in one 1.25 ns period (-238.1 ps at
       placement), although only shift mode, at 10 ns, has it.
     - high
     - The flow SDC had given the path eight clk periods so that repair does
       not loop on it. That relaxation was wrong: in shift mode scan_en
       arrives at 45% of the 10 ns period and the next tile's input latch
       closes at the falling edge, and sign-off failed the path by 635.1 ps
       at SS (``cluster-signoff-2``, 84 endpoints). The tiles' scan_out gate
       now takes the static test_mode in place of scan_en (the tile's ECO
       stage moves the gate's enable buffer; the stitch places it so), which
       removes the path, and the multicycle is gone. Outside test mode the
       ports are still held at 0. In capture, where test_mode is high, the
       port now carries the last lockup latch, which opens on the falling
       edge; the tile's capture SDC gives scan_out 20% of the period (80% to
       the tile), and the cluster times the hop through the views. The flow
       SDC, which leaves test_mode free, declares the path from the
       test-mode synchronizer through the tiles' scan_out false (-331.0 ps
       in half a period): the synchronizer's output changes only when the
       TAP writes the test-mode register, and every sign-off mode holds it
       at one value. That exception rests on the test protocol (scan_en
       rises only after test_mode has settled, many clk periods after the
       TAP write); no bench asserts it, since no bench runs scan through the
       TAP, and it is listed here as an assumption. It is in the flow's SDC
       alone; sign-off's modes hold test_mode by case analysis. Flat timing over both netlists found no shift setup
       miss before the change either: inside the tile the path ends at the
       input lockup latch, which lends time, where the tile's view has a
       hard capture at the falling edge (``own-checks-3``). After the
       change, sign-off reads shift setup +839.9 ps at SS
       (``cluster-signoff-3``), and the tile passes sign-off in every mode
       (``tile-signoff-6``). In capture, flat timing then read the hop from
       one tile's last lockup latch into the next tile's input latch in half
       a period (-198.5 ps at SS, ``own-checks-4``), where the views time it
       a period later. With scan_en low no scan flop takes SI, so the hop
       carries nothing that is captured; the flat timing check now sets the
       hops false in capture only after tracing each tile scan_in latch's
       fanout to SI pins alone, each with its SE held at 0 by the SDC's case
       analysis (96 latches, 96 SI pins), and it fails when scan_en is left
       free (its bad input).
     - runs ``cluster-route-5``, ``tile-signoff-6``; sign-off ``slack`` in
       shift mode (``cluster-signoff-3``); own ``check-flat-timing`` in
       capture (``own-checks-5``)
   * - P6
     - The tree builder clusters the register tree's sinks over the whole
       core, tiles and SRAMs included, and the legalizer moves a buffer that
       it put over a macro to the nearest free row: in ``cluster-route-5``
       nine tree buffers stood 60 to 131 um from all of their loads, five in
       the channel between tiles 0 and 1 at x = 118 um, and a wire buffer
       that repair had put on a clock net drove eight leaves 83 um away. Their
       registers were clocked up to 100 ps after the rest.
     - high
     - A clock-tree ECO (``flow/cluster/clock_eco.tcl``), a stage of its own
       on the routed database before the timing ECO: a tree buffer far from
       its loads moves to their centre (or beside the nearest load where the
       centre lies on a macro and the loads are close together), a buffer
       whose loads span over 100 um gets a twin for the further half, and a
       register clock pin on an inner net moves to the nearest leaf net. On
       the global router's estimate the port registers' arrivals went from
       -49 / +89 ps about their mean to -45 / +62 ps. Sign-off: port skew
       81.9 to 73.0 ps at SS, still over 62.5 ps, and one clock pin at 77 ps
       of slew at TT (open, ``cluster-signoff-3``). A second clock ECO
       (``cluster-route-7``, eco2) moved the buffers of the latest port
       registers to the middle of their long wires and the far register
       beside its leaf: the clock-pin slew passed, but the port skew rose to
       94.8 ps, because ``wire9807``, moved off its eight leaves, then drove
       them over 60 to 100 um of M4 and M5 wire (about 20 ohm/um), which
       cost more than the halved input wire saved. The third stage moved it
       back. The configuration unit's corner stands about 200 um of wire
       from the tree's trunk in the central channel, and every port register
       later than 530 ps at SS hangs below one level-3 buffer whose branches
       cross that distance in M4 and M5. The fifth ECO stage
       (``cluster-route-8``, ``flow/cluster/clock_eco5.tcl``) gives that
       subtree's buffers their SLVT twins and the leaves of the earliest
       port registers their RVT twins, which changes no footprint and keeps
       every wire. Sign-off's port skew then passes at every corner
       (``cluster-signoff-5``). The own check, which bounds the spread
       between the earliest and the latest port register by the same
       62.5 ps, still fails at 63.8 ps (SS) to 68.2 ps (FF). The clock ECO
       stages are retired: the distribution is now drawn from the floorplan
       ahead of the builder (rows C1 to C12, ``cluster-clock-1``), and on the
       closure run's tree the port registers spread 39.7 ps at SS before
       routing.
     - runs ``cluster-route-6``, ``cluster-route-7``, ``cluster-route-8``;
       sign-off ``clocks`` (``cluster-signoff-3``, ``cluster-signoff-4``,
       ``cluster-signoff-5``); own ``check-clocks``
   * - P7
     - A tile's Liberty view gives each input a fixed hold time. The top's
       derates (5% either way in every sign-off mode) do not reach it, while
       in flat timing the tile's own clock and input paths take them: at
       tile 4's halo inputs flat timing read hold 29 ps worse than sign-off
       through the view (-16.5 ps at FF on 307 endpoints, ``own-checks-3``).
       A view written with the derates in its SDC has the same hold times
       (write_timing_model leaves them out).
     - medium
     - The cluster's flow SDC puts a hold uncertainty of 40 ps (in place of
       the clock's 10 ps) on the tiles' clock pins, for paths that the tiles
       capture, so that the ECO's hold repair leaves the margin; sign-off's
       SDCs are unchanged. Flat hold still read -20.7 ps at FF on 359
       endpoints after ``cluster-route-6`` (``own-checks-4``). Read in
       ``cluster-route-7``: the repair did leave the margin (its own analysis
       read +10.0 ps with the 40 ps uncertainty); the detailed route of the
       same ECO stage then routed the clock net of tiles 4 and 6 again,
       because a new cell stood beside one of its pins, and the new wire
       (48.3 to 60.5 fF) clocked tile 4 29 ps later at FF. The ECO stage now
       keeps the wires of a neighbour's clock net that spans over 50 um, and
       that net's slow edge at the tiles' pins is row P8. With the spine (row
       C1) every tile pin gets a sharp edge, and the uncertainty is 20 ps.
     - own ``check-flat-timing``; sign-off ``slack``; run ``cluster-route-7``
   * - P8
     - Each tile's clock pin stands on its west edge. The tree drove the pins
       of tiles 4 and 6 from one BUFx8 in the channel between tiles 4 and 5
       over about 340 um of wire round the tiles, mostly M4 to M6: at SS the
       edge reached those pins with 428 and 401 ps of slew (130 to 155 ps at
       tiles 2, 3 and 7). Sign-off's clocks check counts register clock pins,
       not a macro's, and its slew check found nothing there. The tile's
       views take a sharp edge at the pin (their checks are scalars), so
       sign-off through them put tile 4's registers about 60 ps earlier than
       flat timing did, and flat hold inside tiles 4 and 6 read -3.8 ps at SS
       on their scan paths (``own-checks-4``).
     - high
     - The third ECO stage puts a BUFx12 beside each tile clock pin with over
       100 ps of slew at SS (``flow/cluster/tile_clock.tcl``): the slow edge
       ends at the buffer, the pin gets about 22 to 34 ps, and the views'
       assumption holds. The buffer's delay (up to 76 ps at SS behind the
       slow edge) moves the tiles' clock as the views see it; the stage's
       repairs read it from the routed net's reduced model carried over to
       the buffer (set_pi_model, set_elmore), and repair what it moves. That
       stage is retired: the spine puts a BUFx8 beside every tile pin by
       design (18.6 ps at SS on the placement's estimate).
     - run ``cluster-route-7``; own ``check-flat-timing``; sign-off ``slack``
   * - P9
     - Each ECO stage's hold repair puts delay cells (HB4xp67, 0.67 of a unit
       of drive) on nets that its own repairs read without wires until they
       are routed. On the eco2 database 33 of 1,043 hold cells stood 31 to
       62 um from their one load, and sign-off read up to 495 ps of slew
       behind them against 320 (``cluster-route-7``, electrical).
     - medium
     - The fourth ECO stage moves every hold cell whose one load stands over
       30 um away beside that load, so that the long wire stays with the
       driver that design repair judged on the routed wires
       (``ECO_HOLD_AT_LOAD_UM`` in ``scripts/eco_routed.tcl``), and upsizes
       the weak drivers of the routed nets over the limit: 16 pins at SS
       fell to 4. The fifth stage gives the last drivers, which have no
       larger size (an OA211x2 and a delay cell), their SLVT twins, and
       sign-off's electrical check passes (``cluster-signoff-5``). The flow
       now moves hold cells beside their loads after each hold repair
       (``scripts/hold_at_load.tcl``), and design repair keeps 10% margins;
       the named SLVT swaps are retired.
     - runs ``cluster-route-7``, ``cluster-route-8``; sign-off
       ``electrical``
   * - C1
     - The band trees are balanced to the tiles at SS. At FF the taps then
       come 5 to 16 ps before the tiles' port registers (``cluster-clock-1``),
       so every path from the top into a tile starts behind on hold, before
       the 5% derate on the unshared part of both clock paths.
     - high
     - The flow's hold repair keeps 20 ps at the tiles' clock pins and 15 ps
       elsewhere, after the tree and after global routing. Hold across the
       boundary is judged by flat timing through both netlists at FF and by
       sign-off through the views.
     - own ``check-flat-timing``; sign-off ``slack`` (closure run)
   * - C2
     - The tiles and the bands share only the root and the trunk, about
       106 ps at SS, so about 440 ps of each side's clock path is unshared
       and takes the derate on every path between the top and a tile.
     - high
     - Branching the bands lower (at the H's arms or the columns) was worked
       out on the figures of ``cluster-clock-1``: the band side would then
       reach its registers about 150 ps after the tiles, and the delay
       buffers needed at the tile drivers put the unshared delay back (about
       930 ps summed over both sides, against 885 ps now). The branch stays
       at the trunk.
     - run ``cluster-clock-1``; sign-off ``slack`` (closure run)
   * - C3
     - The balance is made at one corner on the placement's estimate. The
       spine is mostly wire and the bands mostly cells, whose delays move
       differently from SS to FF, and routing adds detours.
     - high
     - The spine's and the bands' long nets take double spacing on M4 to M7
       (a double width, tried in ``cluster-route-9``, breaks the kit's width
       tables). The balance is reported at SS and FF after the tree, and
       sign-off's port skew and the own port-register spread judge it at SS,
       TT and FF on extracted wires. The spine's cells are not held
       dont_touch: no repair edits a clock net.
     - sign-off ``clocks``; own ``check-clocks`` (closure run)
   * - C4
     - The tiles' views take a sharp edge at the clock pin. The spine gives
       18.6 ps at SS on the placement's estimate, so the tile's first clock
       stage is a little slower than its view says, by an amount that moves
       with the corner.
     - medium
     - Not changed. Flat timing reads the tiles' netlists behind the routed
       spine and shows the difference.
     - own ``check-flat-timing`` (closure run)
   * - C5
     - The sequencer's 32 clock gates are sinks of their tap's tree and their
       output nets are given to the builder on their own, so their 416
       registers could come late by the gate's delay.
     - high
     - Measured: the 416 registers read 539 to 584 ps at SS against taps of
       544 to 559 ps (``cluster-clock-1``); the builder counts each gate's
       tree into its balance. No change.
     - run ``cluster-clock-1``; sign-off ``clocks`` and ``slack``
   * - C6
     - The SRAM clock pins are plain sinks, while every macro input needs
       about 50 ps of hold from a typical-only view, on pins packed along one
       edge.
     - medium
     - The SRAMs are sinks of their section's tap, balanced by the builder
       (hung on leaves after it, they made those leaves up to 20 ps late).
       Their inputs' hold is repaired with delay cells, and sign-off times
       every macro pin at SS and FF with a 10% derate on the view.
     - sign-off ``slack`` (closure run)
   * - C7
     - One delay buffer is about 26 ps at SS, so the balance leaves up to
       13 ps between taps at SS and about 7 ps at FF.
     - medium
     - Measured 539 to 559 ps at SS and 294 to 305 ps at FF across the eight
       taps (``cluster-clock-1``), and 534 to 552 ps and 291 to 301 ps with
       the final tile views, the top's port registers then 26.6 ps apart at
       SS (``make-signoff-1``, on the placement's estimate). A finer last step
       was not built.
     - runs ``cluster-clock-1``, ``make-signoff-1``; sign-off ``clocks``
   * - C8
     - tck's 324 sinks are given to the builder as one net, and scan hops
       between band sections have no lockup latch.
     - medium
     - The TAP and MBIST's tck side stand in the south band. Every top flop
       is on one clk tree; the hops between sections are timed in shift at
       both corners by sign-off and repaired for hold by the flow, and the
       chains are flushed by the own scan simulation.
     - sign-off ``slack`` and ``crossings``; own ``check-scan``
   * - C9
     - Slew was read only at the tiles' pins. Buffer inputs at the far end of
       the 109 to 118 um segments read 74 to 86 ps at SS on the estimate.
     - medium
     - Double spacing on those nets (C3). Sign-off reads every register
       and macro clock pin at TT against 60 ps, and every pin against the
       Liberty limits at SS and FF.
     - sign-off ``clocks`` and ``electrical`` (closure run)
   * - C10
     - The spine's layer, width and shielding are not given, and its long
       wires run beside other clock and data nets.
     - medium
     - Double spacing on M4 to M7. No shielding command exists in
       the flow, the kit's LEF gives no current limit, and coupling is not
       analysed by the timer; this stays listed.
     - not covered
   * - C11
     - The insertion is about 550 ps at SS and 310 ps at FF, 44% of the
       period, and the port budgets count from the mean register arrival.
     - medium
     - The integration notes give the insertion at the clock pin and the
       arrival at the port registers at each corner.
     - ``doc/integration.rst``
   * - C12
     - The tile is 97.038 by 69.930 um, 1.388 to 1 rather than 1.4 to 1.
     - low
     - The die was set at RTL freeze on the row and site grid and lies within
       the locked outline of 6,700 to 6,850 um2 (6,785.9 um2). No change.
     - sign-off ``goals`` (``die_area_um2``)
   * - D1
     - An ABORT taken in the last slot of a microprogram word or of the
       drain (RUN accepted at ``R``, ABORT at ``R+19``): the kill lands with
       ``slot_q`` at 4 and the next word is entered one cycle later, so the
       run goes on and a DONE follows or the run waits for ever.
     - high
     - A pair period ends only while the run is active.
     - cluster bench run ``abort_slot``
   * - D2
     - Legal programs whose pairs 3 and 4 of a strip are not 5 cycles apart
       (a wait before an odd word, ``last`` on an even word, the next word
       of another strip) give wrong columns 7 and 8.
     - high
     - Lead periods read the missing neighbour pair (specification,
       Sequencer). The standard program has none.
     - cluster bench run ``program_pairs`` (the three programs of the
       finding)
   * - D3
     - ``reread`` 2 on both words of strip 15 pushes 16 words into the
       north transmitter in 40 cycles against 6 places, and no depth covers
       every legal program.
     - medium
     - A word that re-reads row 31 waits until 16 cycles after the last
       re-read request, so it starts with an empty buffer (at most 5 held).
     - cluster bench run ``reread_north``
   * - D4
     - ``rst_n`` alone 30 to 108 cycles after done rises, with a stuck bit:
       MBIST_STATUS reads done with no fail.
     - high
     - See R4.
     - cluster bench run ``done_reset``
   * - D5
     - ``tck`` stopped low after the falling edge in Update-IR of
       MBIST_START: no BIST starts, since the instruction register, the
       start level, the test-mode register and the status clear took the
       rising edge that leaves the update state.
     - medium
     - These registers take the falling edge in the update states, as IEEE
       1149.1 has it.
     - cluster bench run ``tap_update``
   * - V1
     - The mend of D1 to D5 came with no test of its own; the existing runs
       make no lead period or transmitter hold.
     - medium
     - The five runs above. ``program_pairs`` also runs a program that
       changes strip after every word (12 lead-outs and 12 lead-ins a step),
       once whole and once ending at word 2.
     - cluster bench runs ``abort_slot`` to ``tap_update``
   * - V2
     - A flip-flop and a gate in the sequencer served only the banks'
       result check, which synthesis removes.
     - low
     - The sequencer passes its phase register out and the check decodes a
       lead period itself; no cell serves only the check.
     - cluster synthesis (``make cluster-synth``)
   * - V3
     - A word with ``wait_north`` held only by the transmitter rule set
       STATUS bit 35 for 15 cycles while every north row was complete.
     - low
     - Bits 34 and 35 are set only while rows are missing.
     - not covered by a bench run
   * - V4
     - A word with ``wait_south`` directly after a word with ``release_s``
       is entered before the release clears the flags (6 cycles after the
       request) and starts on the released rows. This predates the mend.
     - low
     - Not mended. The specification forbids such a pair of words; the
       standard program has none.
     - not covered
