Verification
============

The tile and the cluster each have a self-checking testbench written from the
Katla stencil cluster specification and the Katla cluster interface document.
Expected grids come from the test vectors that the reference model writes (Katla
reference model). The directed checks compute their expected values in the
testbench from the specification's rules. Each testbench runs once for every
``plusargs`` entry of its design description (``designs/tile.json``,
``designs/cluster.json``), twelve runs in both cases, and a run passes when its
last line is ``BENCH PASS``.

Tile testbench
--------------

``tb/tile_tb.sv`` drives the control word of ``katla_tile`` as the sequencer
does. Column pairs take five slots, the strips run in the order 1 to 15 and
then 0, row 0 is re-read in strip 13 and row 31 in the first four pairs of
strip 15, the testbench waits for the halo rows before strips 15 and 0, and
every step ends with the drain. Neighbour models drive both halo lanes at the
link latency of the middle channel (1 cycle) or of the cluster edge (3
cycles), with delays and gaps where a run asks for them. After every edge the
testbench checks the following:

* each result word against the model, and its arrival exactly 15 cycles after
  the word of its row
* each transmitted halo beat and its ``first`` bit at its cycle
* both ready flags against the testbench's own model of the receivers

The largest latency seen is printed as ``FIGURE tile_latency_cycles``.

The interface reads ``ctl_pair`` only with ``ctl_start`` and ``ctl_cfg_sel``
only with ``ctl_cfg``. The testbench drives both with random values in every
other cycle, from a generator of their own (``dont_care()``), so a design that
reads either field outside its strobe takes a wrong value.

======================  ==========================================================
run                     stimulus
======================  ==========================================================
``random``              Vectors ``tile_random``, two steps, the second with random
                        neighbour delays, gaps and link latency. Configuration
                        words include ignored selects and strobes without
                        ``in_valid``.
``random seed=2``       The same with another seed.
``fixed``               Vectors ``tile_fixed`` with both edges fixed and junk rows
                        on the fixed lanes.
``special``             Vectors ``tile_special`` with zeros, subnormals,
                        infinities, NaNs, 131008 and the rounding ties of
                        ``h()``, south edge fixed.
``adder``               Vectors ``tile_adder``, which reach the rounding and
                        cancellation corners of every adder.
``reset_mid``           ``rst_n`` for 4 edges at a random point of strips 13 to
                        15, a step from the reset values, then a reloaded step.
``reset_mid seed=4``    The same at another point.
``reset_long``          A 40-edge reset in strip 15, while a junk row arrives on
                        the north lane and the south row starts inside the reset.
``halo_restart``        Partial rows, a whole junk row and stray beats ahead of
                        the real rows on both lanes.
``halo_cut``            A reset or ``ctl_abort`` at each of the 32 beats of a row
                        on both lanes, each followed by a row that must complete at
                        its 32nd beat. Then a step, and the partial-row reads
                        below.
``abort``               ``ctl_abort`` at random points of strips 15 and 13, each
                        followed by a clean step.
``abort seed=2``        The same at other points.
======================  ==========================================================

Other window depths
~~~~~~~~~~~~~~~~~~~

The specification allows a window depth of 8 to 16 in steps of 4, and the
design is built at 8. The sign-off bench runs the design as built and cannot
set a parameter, so ``scripts/bench_depth.sh DEPTH WORK`` builds the same
testbench with Verilator against a copy of the tile's RTL whose
``katla_tile`` default of ``WINDOW_DEPTH`` is 12 or 16, and runs the twelve
runs of ``designs/tile.json`` (``make bench-depths``; own model of the kit's
clock gate in ``tb/icg_cell_model.sv``). Both depths pass 12 of 12 runs.

Its bad input, ``tests/cases/tile_ctl_boundary_slot1.sed``, makes the east
boundary read of element column 1 take the pair-7 flag one stage early
(``rtl/katla_tile_ctl.sv`` line 139, ``stage_last[r+5]`` for
``stage_last[r+6]``), the cycle after ``ctl_start``. At depth 16 it fails 11
of the 12 runs (``make test-bench-depths``; ``adder`` passes), for example
``random``: result word 23 (row 2 word 7), expected ``c10f1fa9c05c61e1``,
got ``c10f9050c05c61e1``. The same change at depth 8 fails the same 11 runs
(``scripts/bench_depth.sh 8``). The sign-off command's mutant draw did not
draw it in the tile run below.

Partial-row reads
~~~~~~~~~~~~~~~~~

The receiver of the specification stores each beat in its own half and
nothing else, so a row that is not yet complete holds the halves of the new
row taken so far and the rest of the last complete row. ``ctl_halo_s`` and
``ctl_halo_n`` come from the ``south_halo`` and ``north_halo`` fields of the
microprogram, which are independent of ``wait_south`` and ``wait_north``, so
a loaded program can read a receiver in that state. These reads are legal at
the tile's ports, and their values are defined.

At the end of ``halo_cut`` both lanes deliver a complete row and then the
first ``n`` beats of the next one, for every ``n`` from 1 to 31. During gaps
the lane carries the half that the receiver still holds at position ``n``,
with its sign or its lowest FP16 bit inverted, so a half written outside its
own beat changes a result. Eight pairs then take row -1 in slot 0 and row 32
in slot 3. Only cS of element row 0 and cN of element row 1 are 1.0, and the
values are positive normals that ``h()`` keeps exactly, so every result word
is the receiver's content.

Cluster testbench
-----------------

``tb/cluster_tb.sv`` drives ``katla_cluster`` through the fabric streams, the
halo links, the TAP and both resets, with the project's SRAM model
(``tb/fakeram_256x64.sv``). Monitors check at every edge that no fabric beat
is taken or sent while the logic behind the port is in reset, that a waiting
answer holds its beat, and that halo rows leave whole, with row 31 free of
gaps. The neighbour models either answer each transmitted row at the link
latency or replay queued rows late, with garbage, partial rows ahead of a row
or stray beats. The ``workload`` test prints ``FIGURE updates_per_cycle``.

======================  ==========================================================
test                    stimulus
======================  ==========================================================
``workload``            Four steps of ``cluster_workload`` with neighbours at the
                        link latency. The rows of consecutive steps start 665
                        cycles apart, the run length is bounded, and every tile
                        is read back.
``config``              ABORT when idle, unknown opcodes, RUN 0, LOAD and READ
                        under back-pressure with wrapped addresses, a READ with a
                        STATUS right behind it, a one-strip program with cC = 1,
                        fixed edges, and each of cW, cE, cN and cS alone.
``busy``                Every packet during a run, STATUS answers against DONE,
                        a run that waits for a row that never comes, ABORT while
                        row 31 goes out, then a reload and a clean run.
``reset_packet``        ``rst_n`` in every cycle of a LOAD, a READ and an
                        EDGE_WRITE, with a packet taken in the first ready cycle.
``reset_run``           ``rst_n`` while row 0 goes out, while row 31 goes out and
                        in the last drain (a long reset), each followed by a
                        reload and a clean run, with late neighbours after the
                        last two.
``bist_reset``          ``rst_n`` alone and ``trst_n`` alone in each cycle of the
                        MBIST start transfer, in a BIST and around done. A
                        ``trst_n`` 12 half ``tck`` periods before done must leave
                        MBIST_STATUS clear.
``reset_both seed=7``   Random packets and TAP traffic, then both resets together
                        at a random point, in three rounds, then a run from the
                        reset values.
``halo``                Late neighbours with partial rows of every length and
                        stray beats, a neighbour cut in mid-row with ABORT and
                        restart, and the two checks below.
``tap``                 IDCODE, BYPASS, unused codes, Test-Logic-Reset by TMS,
                        TEST_MODE, the MBIST_STATUS length and ``trst_n`` in a
                        scan.
``mbist``               A clean March C- (5120 operations), packets during BIST,
                        the status cleared by the next start, BIST during a run.
``mbist_fault``         Bit 37 of word 173 stuck at 0 in bank 1 of every tile
                        (macros 1, 3 and so on to 15). The faulted macros are
                        found at the ports in both banks and must be the ones
                        that ``sram_stuck_inst`` names. The fail flag of every
                        macro, and the first failing address of each faulted
                        one against March C- computed in the testbench, are
                        then checked, and ``rst_n`` alone must keep the status.
``fixed``               The standard program written by UPROG_WRITE, fixed edges
                        with garbage neighbours, and the adder corners.
``abort_slot``          A run of two steps accepted at edge R with the neighbours
                        in step, and ABORT taken in the last slot of a word (R+19,
                        R+39 and so on to R+599), after the wait of word 30
                        (R+624) or at the end of the drain (R+664), one case each
                        after a reset and a LOAD of every tile. STATUS after the
                        answer must show no run, no halo beat may leave after the
                        fifth edge after the ABORT, and no DONE may come.
``program_pairs``       Vectors ``cluster_program_a`` to ``cluster_program_e``:
                        the standard program with word 29 = 0x092F, words 0 to 2
                        = 0x0003, 0x0003, 0x1005, and words 0 and 1 = 0x0002,
                        0x1009. In the last two, words 0 to 23 change strip at
                        every word (word ``2j`` strip ``j + 1``, word ``2j + 1``
                        strip ``(j + 1) mod 12 + 1``), which takes 24 lead
                        periods, and in ``cluster_program_e`` word 2 has ``last``
                        set. The other bank is loaded and made current by a
                        one-word step before the step's own LOAD, so every word
                        that is read back is checked, computed or kept.
``reread_north``        Vectors ``cluster_reread``: word 29 = 0x08AF, so both
                        words of strip 15 re-read row 31. Every ``halo_n_tx`` lane
                        must send the row twice, whole and with its data, the
                        neighbour models do the same, and every tile is read back.
``done_reset``          After a BIST that finds the stuck bit of
                        ``+sram_stuck_*``, ``rst_n`` alone for 4 edges at each
                        offset from ``+first`` to ``+last`` (step ``+stride``),
                        counted from the earliest edge at which done can rise
                        (third ``clk`` edge after the start level, then 5,127
                        cycles). MBIST_STATUS must read no result or that BIST's
                        own result, and once a reset has kept the result, no later
                        one may lose it.
``tap_update``          MBIST_START shifted in from BYPASS, and again from
                        MBIST_STATUS, with ``tck`` stopped low after the falling
                        edge in Update-IR. STATUS must show BIST active 300
                        ``clk`` cycles later, and MBIST_STATUS must read clear
                        during the second BIST. TEST_MODE = 1 with ``tck`` stopped
                        in Update-DR must take effect, which shows as a packet
                        taken 2 edges sooner after ``rst_n``, since the reset
                        synchronizer is bypassed.
``bist_trst``           ``trst_n``, and then Test-Logic-Reset by ``tap_tms``,
                        about 1,000 cycles into a BIST. STATUS must still show
                        BIST active, and after it ends all 146 bits of
                        MBIST_STATUS must read 0. A BIST with neither reset must
                        then report done without a fail.
======================  ==========================================================

A run may name several tests, separated by commas, each started from a
power-on reset, because the sign-off command takes at most twelve runs. The
cluster's runs, with their approximate times on one thread of this machine:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - tests (plusargs beyond ``+test``)
     - seconds
   * - ``workload``
     - 0.7
   * - ``config``
     - 1.1
   * - ``busy,abort_slot``
     - 3.4
   * - ``reset_packet,reset_run,reset_both`` (seed 7)
     - 2.5
   * - ``bist_reset,mbist``
     - 4.3
   * - ``halo,reread_north``
     - 2.0
   * - ``tap,tap_update,bist_trst``
     - 2.9
   * - ``fixed,program_pairs``
     - 3.8
   * - ``mbist_fault`` (bit 37 of word 173 at 0 in bank 1 of every tile)
     - 1.0
   * - ``done_reset`` (0 to 126, the same fault)
     - 46
   * - ``done_reset`` (127 to 252, bit 63 of word 77 at 1 in macro 0)
     - 47
   * - ``done_reset`` (``tck`` 200 ns, 0 to 750 in steps of 50, bit 12 of word 128 at 0 in macro 15)
     - 20

Each offset of ``done_reset`` runs a whole BIST (5,130 cycles) and reads the
146-bit MBIST_STATUS, which takes about 6,000 ``clk`` cycles at 50 ns. The
``clk`` side is idle once the reset has ended and only the ``tck`` side
serves the read, so ``clk`` is stopped during the read. An offset then costs
about 0.4 s (1.3 s with ``tck`` at 200 ns), the sweep at 50 ns is split over two
runs, and at 200 ns only every fiftieth cycle is taken.

Checks in the halo run
~~~~~~~~~~~~~~~~~~~~~~

Partial rows at the ports. Each of the eight external lanes delivers a
complete row and then part of the next one, in two passes with counts from 1
to 31 beats spread over the lanes. During the gap the lane keeps its last
beat. A program of strip 15 with ``north_halo`` and strip 0 with
``south_halo``, without waits, reads the receivers as they stand. The lower
tiles have cS = 1 and the upper tiles cN = 1, and rows 0, 1, 30 and 31 of
every tile are read back and compared with the specification's receiver
contents. The values have a low half of 0x0000 or 0x2000 and a high half with
bit 14 set, so a high half stored as a low half, or the reverse, changes the
operand.

Each receiver against ``rst_n``. A program that re-reads row 0 in strip 13
and row 31 in strip 15 fills all sixteen receivers with a complete row. After
a 4-edge reset every tile but one has its edge on the side under test fixed,
and a one-word program that waits on that side must still be waiting (STATUS)
when ABORT ends it, with no DONE. The ABORT clears the receivers as well, so
each of the sixteen receivers gets its own fill and reset.

Coverage and mutants
--------------------

Every figure below comes from a ``signoff run`` with the thread count in its
row, on the current RTL. The testbenches of the last tile run and of the last cluster run include the
checks described above, and the second cluster run has all of them but the
fault run over eight macros. The mutant draw is the command's fixed draw, so
the survivors of the three cluster runs can be compared.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 20 20

   * - command and output folder
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ``signoff run signoff/tile.toml -j 2 --only bench,coverage,mutants
       --out build/verif_mutants/tile``
     - 100% (208 of 208)
     - 99.1% (107 of 108)
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
   * - ``signoff run signoff/tile.toml -j 3 --only
       lock,design,bench,coverage,mutants --out build/signoff/tile-bench31``,
       with ``ctl_pair`` and ``ctl_cfg_sel`` random outside their strobes
     - 100% (208 of 208)
     - 99.1% (107 of 108)
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
   * - ``signoff run signoff/cluster.toml -j 2 --only mutants
       --out build/verif_mutants/cluster``, before the checks in the halo run
     - not run
     - not run
     - 27 of 30 (90.0%)
     - 17 of 20 (85.0%)
   * - ``signoff run signoff/cluster.toml -j 2 --only bench,coverage,mutants
       --out build/verif_mutants/cluster2``
     - 99.8% (885 of 887)
     - 98.4% (431 of 438)
     - 28 of 30 (93.3%)
     - 18 of 20 (90.0%)
   * - ``signoff run signoff/cluster.toml -j 2 --only bench,coverage,mutants
       --out build/verif_bist/cluster``
     - 99.8% (885 of 887)
     - 98.4% (431 of 438)
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
   * - ``signoff run signoff/cluster.toml -j 3 --only
       lock,design,bench,coverage,mutants --out build/signoff/cluster_bench2``,
       after the RTL changes for the rtl and crossings checks
     - 99.8% (890 of 892)
     - 98.4% (431 of 438)
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
   * - ``signoff run signoff/cluster.toml -j 2 --only
       lock,design,bench,coverage,mutants --out
       build/signoff/cluster-bench-new2``, after the RTL changes for the lost
       ABORT, the neighbour pairs, the north transmitter, the MBIST status and
       the TAP update edge, with the tests ``abort_slot`` to ``tap_update``
     - 99.6% (912 of 916)
     - 98.5% (450 of 457)
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
   * - ``signoff run signoff/cluster.toml -j 3 --only
       lock,design,bench,coverage,mutants --out build/signoff/mut``, with
       ``bist_trst`` and ``cluster_program_d`` and ``_e``
     - 99.6% (910 of 914)
     - 98.5% (450 of 457)
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)

The fault run of the fourth row faulted bit 37 at 1. It was then changed to a
stuck-at-0 bit, so that the run's name fits in the command's 100 characters,
and the bench alone was run again on it (``signoff run signoff/cluster.toml
-j 2 --only bench --out build/verif_bist/bench_v0``, 16 of 16 items). Coverage
and mutants were not run again for that change.

The fifth row runs the fault run with the stuck-at-0 bit, and its three
survivors are the three cluster survivors of the row before it, at the same
lines; the cluster's lines not reached are ``katla_cfg`` lines 293 and 294.

The sixth row took 29 minutes on a shared machine, 1,733 s of it for the
mutants, because each of the 14 mutants that pass the fast runs also runs the
``done_reset`` sweep. Its survivors are the read-back tags of bank 7
(``rtl/katla_bank.sv:155``) and the TAP's status armed flag stuck at 1
(``rtl/katla_tap.sv:166``). The second shows after a ``trst_n`` during a
BIST, whose result must not be reported, and the run
``tap,tap_update,bist_trst`` catches it in the last row. The last row took
922 s, and its one survivor is the read-back tag of bank 7
(``rtl/katla_bank.sv:156``), argued below.

The bench check passed in every run that includes it (15 of 15 items at the
tile, 16 of 16 at the cluster), with ``FIGURE tile_latency_cycles`` 15 and
``FIGURE updates_per_cycle`` 6.1502. The twelve cluster runs of the last run
take 120 s of simulation together, 99 s of it in the three ``done_reset``
runs. The branches not reached are the
test-mode arms of the reset selection in ``katla_tile`` (line 91) and
``katla_reset_sync`` (line 22), which no run drives, and five in
``katla_cfg`` (lines 200, 266, 267, 288 and 293 since the state register's
attribute; 198, 264, 265, 286 and 291 before): LOAD and READ with a count
of 0, a READ answer beat that has to wait for the answer register, and the
default state.

The partial-row reads of ``halo_cut`` catch the tile mutant that writes half
3 of the south receiver in a gap (``rtl/katla_halo.sv:94``). The halo-run
checks catch the two cluster survivors of the first cluster run, the same
fault on half 9 of tile 7's north receiver (``rtl/katla_halo.sv:94``) and
tile 2's north halo unit not cleared by reset (``rtl/katla_halo.sv:48``).
The fault run over bank 1 of every tile catches the survivor of the second
cluster run in which macro 1 never sets its fail flag or first failing address
(``rtl/katla_mbist.sv:157``). That run fails because MBIST_STATUS reports
macro 1 clear while its stuck bit shows at the ports.

Remaining survivors
-------------------

No legal stimulus can show any of the remaining survivors at the level's
ports, and each is argued from the rule that makes it equivalent.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - place
     - change
     - verdict
   * - ``rtl/katla_tile_ctl.sv:126`` (tile, element (1,1))
     - The north read of the element compares the group tag of stage 7
       instead of stage 5.
     - Equivalent. The tag in a stage is the group counter sampled when the
       pair's token entered, and the mutant reads the sample taken two edges
       earlier. The counter changes only at ``ctl_start``, and ``ctl_abort``
       or reset clear it one edge after they are sampled. Pairs start at
       least five edges apart, the next ``ctl_start`` after ``ctl_abort``
       comes at the fifth edge or later, and a reset lasts at least 4
       edges, so both samples always hold the same group.
   * - ``rtl/katla_bank.sv:156`` (cluster, bank 7)
     - The read-back tags are set instead of cleared in reset.
     - Equivalent. The tags leave the pipeline within three edges after
       the reset ends, and ``readback_valid`` is used only in the parser's
       READ_WAIT state. A READ taken at the first ready edge reaches that
       state five edges after the reset ends, because ``fab_rx_ready`` is low
       in reset and the packet passes DECODE, READ_HEADER, READ_LOW and
       READ_HIGH first. The tile ignores the word that the tags load, since
       ``in_valid`` and ``ctl_cfg`` stay low.
   * - ``rtl/katla_seq.sv:212`` (cluster)
     - Bit 1 of the drain counter is inverted in every cycle of a pair period
       but the last.
     - Equivalent. The counter is read only at the slot-4 edge of a period,
       and every period, waits and drain included, lasts exactly five
       cycles, so the bit is inverted four times between two reads. The
       counter is set to 0 before the drain first reads it.
   * - ``rtl/katla_tile_ctl.sv:79`` (cluster, tile 4)
     - The pair tokens of one tile are not cleared by reset or by
       ``ctl_abort``.
     - Equivalent at the cluster's ports. The ABORT answer must be taken
       before the next packet, so the first pair of a new run reaches the
       tile at least 9 edges after the last pair of the aborted one, and at
       least 13 edges after it when ``rst_n`` ended the run. A token that
       far ahead only loads hold B, selects the adder's second phase and
       packs results, and it does so before the new pair first uses hold B,
       the adder or the packing register. Its result words are not written
       back, because the bank writes at the sequencer's write-back offset
       and not on the tile's ``out_valid``.
