Katla cluster interface
=======================

This document gives what is seen at the ports of ``katla_cluster`` and
``katla_tile``: the signals, the packets on the fabric streams, the halo
beats and the software-visible registers. Times and rules that verification
needs are stated here once. The schedule behind them is in the Katla stencil
cluster specification.

Cluster ports
-------------

Every port except ``halo_n_*`` is on the south edge. Budgets are the
specification's and count from the mean clock arrival at the registers.

==================  ===  =====  =========  ===========================================
port                dir  width  clock      budget
==================  ===  =====  =========  ===========================================
``clk``             in   1                 1.25 ns (func, capture, bist); 10 ns (shift)
``rst_n``           in   1      async      active low, at least 4 ``clk`` edges
``fab_rx_valid``    in   1      clk        0.5 ns input delay
``fab_rx_data``     in   128    clk        0.5 ns input delay
``fab_rx_ready``    out  1      clk        0.5 ns output delay
``fab_tx_valid``    out  1      clk        0.5 ns output delay
``fab_tx_data``     out  128    clk        0.5 ns output delay
``fab_tx_ready``    in   1      clk        0.5 ns input delay
``halo_n_rx_valid`` in   4      clk        0.625 ns
``halo_n_rx_first`` in   4      clk        0.625 ns
``halo_n_rx_data``  in   64     clk        0.625 ns
``halo_n_tx_valid`` out  4      clk        0.625 ns
``halo_n_tx_first`` out  4      clk        0.625 ns
``halo_n_tx_data``  out  64     clk        0.625 ns
``halo_s_rx_*``     in          clk        as ``halo_n_rx_*``
``halo_s_tx_*``     out         clk        as ``halo_n_tx_*``
``tck``             in   1                 50 ns
``trst_n``          in   1      async      active low, at least 1 ``tck`` period
``tap_tms``         in   1      tck        20 ns
``tap_tdi``         in   1      tck        20 ns
``tap_tdo``         out  1      tck        20 ns
``tap_tdo_en``      out  1      tck        20 ns
``scan_en``         in   1      clk        45% of the shift period (shift)
``scan_in``         in   12     clk        45% of the shift period (shift)
``scan_out``        out  12     clk        45% of the shift period (shift)
==================  ===  =====  =========  ===========================================

A stream beat is transferred at a rising edge of ``clk`` where valid and
ready are both high. ``fab_rx_valid`` and ``fab_tx_valid``, once high, hold
their beat until it is transferred.

Fabric packets
--------------

A packet is a header beat on ``fab_rx_data``, followed by payload beats for
LOAD. Every packet gets exactly one answer on ``fab_tx_data``, a header beat
followed by payload beats for DATA. Reserved bits are sent as 0 and ignored.

Packet header:

=======  =======  =====================================================
bits     field    use
=======  =======  =====================================================
3:0      opcode   see below
6:4      tile     tile ``t``
7        all      every tile (LOAD, the write packets)
15:8     address  first word address (LOAD, READ); word index (UPROG);
                  element (COEF: bit 9 ``i``, bit 8 ``j``, all
                  elements: bit 10)
31:16    count    payload beats (LOAD, READ); steps (RUN)
127:32   value    packet-specific
=======  =======  =====================================================

=====  =============  =====================================================  ===========
code   packet         action                                                 answer
=====  =============  =====================================================  ===========
1      UPROG_WRITE    microprogram word ``address[4:0]`` = ``value[44:32]``  ACK
2      COEF_WRITE     coefficients of the element(s): cC ``47:32``, cW       ACK
                      ``63:48``, cE ``79:64``, cS ``95:80``, cN ``111:96``
3      BOUND_WRITE    west boundary ``63:32``, east boundary ``95:64``        ACK
4      EDGE_WRITE     north value ``63:32``, south value ``95:64``, north     ACK
                      fixed bit 96, south fixed bit 97
5      LOAD           ``count`` payload beats into the current bank; beat     ACK
                      ``j`` holds word ``address + 2j`` in bits 63:0 and
                      word ``address + 2j + 1`` in bits 127:64, addresses
                      modulo 256
6      READ           ``count`` beats from the current bank of one tile, in   DATA
                      the LOAD layout (``all`` set: ERROR when idle)
7      RUN            run ``count`` steps                                    DONE at end
8      ABORT          end a run at once                                      ACK
9      STATUS         report state                                           STATUS
other                 nothing                                                ERROR when
                                                                             idle
=====  =============  =====================================================  ===========

Answer header:

=======  ============================================================
bits     field
=======  ============================================================
3:0      answer: 1 ACK, 2 DONE, 3 BUSY, 4 ERROR, 5 DATA, 6 STATUS
7:4      opcode of the packet answered
31:16    DATA: payload beats; DONE: steps of the run answered;
         STATUS: steps completed by the run in progress, or by the
         last run when none is active (0 after reset; a RUN with
         ``count`` 0 leaves it unchanged)
32       STATUS: run active
33       STATUS: BIST active
34       STATUS: waiting for south rows (a word with ``wait_south``
         whose rows are not all complete)
35       STATUS: waiting for north rows (the same for ``wait_north``;
         a word held only by the north transmitter sets neither bit)
36       STATUS: current bank
=======  ============================================================

A RUN with ``count`` 0 answers DONE at once. A DONE answer reports the number
of steps of that run.

Requests that meet
------------------

Packet during a run
  While a run is active, ABORT and STATUS are carried out, and every other
  packet (RUN, unknown opcodes and READ with ``all`` included) is answered
  BUSY and has no effect. A LOAD's payload beats are accepted and discarded.
  The host reads back only after the done answer. ``fab_rx_ready`` is low
  from the edge at which a packet is taken until its answer has been sent,
  about 2 cycles a packet when the host takes answers at once, and never
  waits for the run, so an ABORT is never blocked behind another packet.

Abort
  ABORT stops the sequencer at the next edge. No further read or write-back
  of the run takes place, halo beats of the run leave the halo ports up to
  the fifth edge after the edge at which the ABORT is taken and never later,
  the halo receivers and
  transmitters of every tile are cleared, and the run gets no done answer. The
  grid contents of both banks are then undefined until loaded again. ABORT
  when idle only answers ACK.

Packet during BIST
  Every packet except STATUS (ABORT, unknown opcodes and READ with ``all``
  included) is answered BUSY. A LOAD's payload beats are accepted and
  discarded.

Load, write and read-back when idle
  Packets are carried out in order, one at a time. LOAD accepts a payload beat
  every second cycle (two macro writes per beat). READ answers under
  back-pressure: the payload waits in the answer register while
  ``fab_tx_ready`` is low, and the next packet is not taken until the answer
  is sent.

Answers that meet
  A DONE answer that falls due while another answer is being sent waits for
  it. If a DONE and another answer fall due at the same edge, DONE is sent
  first. The host must keep accepting answers: while an answer waits,
  ``fab_rx_ready`` is low.

BIST start during a run
  The BIST starts and the run is aborted without a done answer. A LOAD whose
  payload meets the start still takes its beats and answers BUSY, and its
  writes are lost. A READ under way gets its whole DATA answer, with
  undefined values.

Halo row against a reset
  A receiver drops a partial row when a ``first`` beat arrives, and every beat
  that arrives while its cluster is in reset is dropped. After one cluster of
  a column is reset, every cluster of the column must be aborted (or reset),
  loaded and started again; the links then recover at the first row sent.

Halo links
----------

Halo lane ``k`` (data bits ``16k + 15`` to ``16k``, valid and first bit ``k``)
belongs to tile column ``k``. A row is 16 FP32 values in column order, each
sent as two beats, high half first. The first beat of a row has ``first``
set. Beats of a row may have gaps (valid low) between them. ``halo_n_tx_*``
carries the upper tiles' row 31, ``halo_s_tx_*`` the lower tiles' row 0.
``halo_n_rx_*`` delivers the north neighbour's row 0 to the upper tiles and
``halo_s_rx_*`` the south neighbour's row 31 to the lower tiles. Both directions
are registered once at the cluster edge, in the band of that edge. Tiles
``(0, k)`` and ``(1, k)`` are linked directly across the middle channel.

Software-visible registers
--------------------------

=======================  =======  ====================  =====================
register                 width    written by            reset value
=======================  =======  ====================  =====================
microprogram word 0..31  13       UPROG_WRITE           standard program
coefficients, per        5 x 16   COEF_WRITE            +0
element of each tile
west, east boundary,     2 x 32   BOUND_WRITE           +0
per tile
north, south value, per  2 x 32   EDGE_WRITE            +0
tile
north, south fixed, per  2 x 1    EDGE_WRITE            0 (linked)
tile
current bank             1        flips after a step    0
=======================  =======  ====================  =====================

Tile ports
----------

Budgets are the project's: 50% of the period for inputs and outputs,
``scan_in`` 60% and ``scan_out`` 40% of the shift period.

=====  ======================  ===  =====  =========================================
edge   port                    dir  width  use
=====  ======================  ===  =====  =========================================
west   ``clk``                 in   1
west   ``rst_n``               in   1      synchronous, from the top's stage 2
west   ``in_valid``            in   1      ``in_data`` holds a word
west   ``in_data``             in   64     grid, re-read or configuration word
west   ``ctl_start``           in   1      slot 0 of a column pair
west   ``ctl_pair``            in   3      column pair, with ``ctl_start``
west   ``ctl_halo_s``          in   1      slot 0 takes row -1 from the south
                                           receiver
west   ``ctl_halo_n``          in   1      slot 3 takes row 32 from the north
                                           receiver
west   ``ctl_tx_s``            in   1      ``in_data`` is a row-0 word for the
                                           south transmitter
west   ``ctl_tx_n``            in   1      ``in_data`` is a row-31 word for the
                                           north transmitter
west   ``ctl_release_s``       in   1      the south row has been used
west   ``ctl_release_n``       in   1      the north row has been used
west   ``ctl_abort``           in   1      clear receivers, transmitters and
                                           pipeline
west   ``ctl_cfg``             in   1      ``in_data`` is a configuration word
west   ``ctl_cfg_sel``         in   4      configuration register, below
west   ``stat_halo_s_ready``   out  1      south receiver row complete, or fixed
west   ``stat_halo_n_ready``   out  1      north receiver row complete, or fixed
west   ``scan_in``             in   12
west   ``scan_en``             in   1
west   ``test_mode``           in   1
east   ``out_valid``           out  1      ``out_data`` holds a result word
east   ``out_data``            out  64     result word
east   ``scan_out``            out  12
north  ``halo_n_rx_valid``     in   1
north  ``halo_n_rx_first``     in   1
north  ``halo_n_rx_data``      in   16
north  ``halo_n_tx_valid``     out  1
north  ``halo_n_tx_first``     out  1
north  ``halo_n_tx_data``      out  16
south  ``halo_s_*``                        as ``halo_n_*``
=====  ======================  ===  =====  =========================================

The control word is sampled at the same edge as ``in_data`` and refers to the
word sampled with it. During a column pair the slots follow each other in
consecutive cycles from ``ctl_start``. ``in_valid`` is high whenever
``in_data`` holds a word: in slots 0 to 3 of a pair unless the slot takes a
halo row, and with every re-read and configuration word. A word with
``ctl_tx_s`` or ``ctl_tx_n`` comes in slot 3 or 4 and never enters the
windows. A lead period (see the specification's Sequencer) is a pair with
words in slots 1 and 2 only, whose results are not written back. The tile
takes the west operand of pair ``p`` from the pair started 5 cycles earlier
and the east operand from the pair started 5 cycles later, so these must be
pairs ``p - 1`` and ``p + 1`` of the same strip (except at pairs 0 and 7). In
slot 3 of the first four pairs of strip 15 the windows take row 32 from the
north receiver (``ctl_halo_n``) while ``in_data`` carries a row-31 word for
the north transmitter (``ctl_tx_n`` and ``in_valid``). After ``ctl_abort`` the
next ``ctl_start`` comes at the fifth edge or later, as the sequencer drives
it. When ``ctl_abort`` is sampled at edge ``E``, ``out_valid`` and the halo
transmit valids are low from edge ``E+1``. A release, an abort or a
configuration word of a fixed edge sampled at edge ``E`` changes
``stat_halo_s_ready`` or ``stat_halo_n_ready`` at edge ``E+1``. Result words
leave exactly 15 cycles after the word of the same row, at ``T+16`` and
``T+17`` for the pair whose slot 0 was sampled at ``T``.

Configuration words (``in_valid`` and ``ctl_cfg`` high, never during a run):

=========  ======================================================
sel        register
=========  ======================================================
0 to 3     element ``sel`` (``i = sel[1]``, ``j = sel[0]``): cC
           15:0, cW 31:16, cE 47:32, cS 63:48
4 to 7     element ``sel - 4``: cN 15:0
8          west boundary 31:0, east boundary 63:32
9          north value 31:0, north fixed bit 32
10         south value 31:0, south fixed bit 32
11 to 15   ignored
=========  ======================================================
