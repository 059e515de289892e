Katla stencil cluster specification
===================================

The Katla cluster sweeps a five-point stencil over eight FP32 sub-grids and
exchanges boundary rows with the clusters to its north and south. It is built
in ASAP7 for a 1.25 ns clock (800 MHz) at the slow corner (SS, 0.63 V, 100 C)
as two hardened levels:

* ``katla_tile`` (level ``tile``) holds a 2 by 2 grid of multiply-accumulate
  elements, the two halo units and the tile's input and output stages. It is
  placed eight times, all in orientation R0.
* ``katla_cluster`` (level ``cluster``) holds the sequencer, the configuration
  unit, eight bank controllers with sixteen ``fakeram_256x64`` macros, the
  memory BIST, the TAP and the scan ports.

Ports, packets and software-visible registers are specified in the interface
document (Katla cluster interface). The design review table is kept in the
design review document. Where this document and the RTL disagree, this
document is right and the RTL has a bug.

Data layout
-----------

Tile ``t`` is numbered ``t = 4 * row + column``, where row 0 is the south row
and column 0 the west column. Tile ``t`` owns a sub-grid of 32 rows by 16
columns of FP32 points. Row numbers grow to the north and column numbers to
the east. A 64-bit SRAM word holds two neighbouring points of one row: word
``8 * r + p`` holds point ``(r, 2p)`` in bits 31:0 and point ``(r, 2p + 1)``
in bits 63:32, so a row is 8 words and the sub-grid is 256 words.

Each tile has two macros, bank 0 and bank 1. Macro index ``m = 2 * t + b``
names bank ``b`` of tile ``t`` in MBIST results. The cluster keeps one
current-bank bit for all tiles. A load writes the current bank, a run reads
the current bank and writes the other one, and the bit flips at the end of
every step, so the newest grid is always in the current bank. Reset clears
the bit to 0.

Tiles in one column form one strip of the global grid: the south neighbour of
tile ``(1, k)`` is tile ``(0, k)``, the north neighbour of tile ``(0, k)`` is
tile ``(1, k)``, and the clusters to the north and south continue the column.
Row -1 of a tile is row 31 of its south neighbour and row 32 is row 0 of its
north neighbour. Columns -1 and 16 take the tile's west and east boundary
values. A tile edge that is configured as fixed uses the edge's boundary value
for row -1 (south) or row 32 (north) instead of the neighbour's row.

Arithmetic
----------

One update computes, for point ``(r, c)`` of step ``t``::

    x'(r, c) = ((pS + pC) + (pW + pN)) + pE

    pS = h(x(r-1, c)) * cS      pC = h(x(r, c)) * cC
    pW = h(x(r, c-1)) * cW      pN = h(x(r+1, c)) * cN
    pE = h(x(r, c+1)) * cE

where ``h()`` converts FP32 to the element's FP16 format and ``cS`` to ``cE``
are the element's FP16 coefficients. Every addition is an FP32 addition with
round to nearest, ties to even, carried out in exactly the order written,
because the order changes the result.

FP16 format
  IEEE binary16 layout (sign, 5-bit exponent, 10-bit fraction, bias 15), with
  no subnormals, infinities or NaNs. Exponent 0 encodes a signed zero whatever
  the fraction. Exponents 1 to 31 are normal numbers ``1.f * 2^(e-15)``, so
  the largest magnitude is 131008 (exponent 31, fraction all ones).
  Coefficients use the same format.

FP32 to FP16 conversion ``h()``
  An FP32 zero or subnormal gives a zero of the same sign. An FP32 infinity or
  NaN gives the largest FP16 magnitude with the input's sign. Otherwise the
  24-bit significand is rounded to 11 bits, to nearest with ties to even. If
  the rounded magnitude is below ``2^-14`` the result is a zero of the input's
  sign. If it is above 131008 the result is 131008 with the input's sign.

Products
  The product of two FP16 normals has at most 22 significant bits and an
  exponent between -28 and 33, so it is exact in FP32. A product with a zero
  operand is a zero whose sign is the exclusive OR of the operand signs.

FP32 addition
  Round to nearest, ties to even. Every operand that reaches the adder is a
  sum of products. Products are multiples of ``2^-48``, so a non-zero sum has
  a magnitude of at least ``2^-48``, and five products stay below
  ``5 * 131008^2``, which is below ``2^37``. The adder therefore never sees or
  produces a subnormal, an infinity or a NaN. An exact zero sum of operands of opposite
  sign is +0, and the sum of two zeros of one sign is that zero.

Stored values
  Results are written back as FP32 and converted again by ``h()`` when they are
  read in the next step. FP32 infinities, NaNs and subnormals can therefore
  only enter through a load or a boundary value.

The reference model (``model/katla_model.py``) implements these rules bit for
bit and is the reference for every bench.

Tile schedule
-------------

Elements and operands
~~~~~~~~~~~~~~~~~~~~~

The tile computes a 2 by 2 block of outputs, rows ``2k`` and ``2k + 1`` and
columns ``2p`` and ``2p + 1``, in one column-pair period of 5 cycles. Element
``(i, j)`` computes point ``(2k + i, 2p + j)``. For column pair ``p`` of strip
``k`` the stream carries four words in slots 0 to 3, one per cycle: rows
``2k - 1``, ``2k``, ``2k + 1`` and ``2k + 2`` of column pair ``p``. Slot 4
carries no grid word.

Element row ``i`` takes its south, centre and north operands from slots ``i``,
``i + 1`` and ``i + 2``. Element column 0 takes the even point of each word
and element column 1 the odd one. The west and east operands are the
neighbouring points of the centre row:

=========  ===================================  ===================================
element    west operand                         east operand
=========  ===================================  ===================================
``(i,0)``  odd point of the same row in pair    odd point of the centre word of
           ``p - 1``; west boundary at ``p=0``  pair ``p``
``(i,1)``  even point of the centre word of     even point of the same row in pair
           pair ``p``                           ``p + 1``; east boundary at ``p=7``
=========  ===================================  ===================================

Element ``(i, 1)`` therefore waits for the next column pair, and the east
operand is multiplied and added last. The tile takes these operands from the
pairs that it receives one period before and one period after pair ``p``, so
the sequencer must send pair ``p - 1`` of the same strip exactly 5 cycles
before pair ``p`` and pair ``p + 1`` exactly 5 cycles after it (see the lead
periods under Sequencer).

Window
~~~~~~

Each element has an operand window of ``WINDOW_DEPTH`` FP32 entries, a
register file written in stream order and read by one index per cycle. The
window is split into groups of four entries, so ``WINDOW_DEPTH`` is a multiple
of 4. Column pair ``n`` of a run writes group ``n mod (WINDOW_DEPTH / 4)``:
entry 0 takes the south operand, entry 1 the centre operand, entry 2 the
shared operand ``X`` and entry 3 the north operand. ``X`` is the other point of
the centre word: it is the east operand of pair ``p`` and the west operand of
pair ``p + 1`` for column 0, and the west operand of pair ``p`` and the east
operand of pair ``p - 1`` for column 1. Every entry has one fixed source
lane, so a window needs write enables but no write multiplexer.

The last read of a group is the west read of the following pair (8 cycles
after the group's first write for column 0), and the group is written again
by the pair ``WINDOW_DEPTH / 4`` later. Two groups (8 entries) are therefore
the schedule's minimum. At that depth every entry is written once every two
column pairs and read before it is written again.

``WINDOW_DEPTH`` was set at trial synthesis in the project flow (runs record
``tile-window-depth``) to come nearest the planned 26,000 tile cells:

=====  ======  =========
depth  cells   area um2
=====  ======  =========
8      26,166  3,516
12     27,172  3,729
16     27,372  3,864
=====  ======  =========

The tile uses depth 8, the schedule's minimum, which is also nearest the
planned size. Deeper windows would add entries that the lockstep schedule
never needs, because the stream cannot run ahead of the multipliers.

Cycle table
~~~~~~~~~~~

Times are clock edges, counted from edge ``T`` at which the slot-0 word of
pair ``p`` is captured in the tile's input register. The table is for element
row 0. Element row 1 does the same one edge later, because its words arrive
one slot later.

=======================  ======================================================
edge                     event for element row 0 of pair ``p``
=======================  ======================================================
``T``, ``T+1``, ``T+2``  slots 0, 1, 2 captured in the input register
``T+1``                  south operand written to the window
``T+2``                  centre and ``X`` operands written
``T+3``                  north operand written
``T+2``                  south operand read and converted (multiplier issue)
``T+4``                  centre read
``T+5``                  west read (``X`` of pair ``p - 1`` for column 0)
``T+6``                  north read
``T+8``                  east read (``X`` of pair ``p + 1`` for column 1)
``T+4, 6, 7, 8, 10``     products pS, pC, pW, pN, pE ready (two multiplier
                         stages)
``T+8``                  ``pS + pC`` ready (adder issued at ``T+7``)
``T+10``                 ``pW + pN`` ready (issued at ``T+9``)
``T+12``                 sum of four ready (issued at ``T+11``)
``T+14``                 sum of five ready (issued at ``T+13``)
``T+15``                 both results of the row packed into one word
``T+16``                 result word in the output register
=======================  ======================================================

The multiplier of an element is issued at ``T+2, 4, 5, 6, 8`` and the adder
at ``T+7, 9, 11, 13``. Both sets cover five and four different residues
modulo 5, so consecutive pairs never collide as long as column pairs start
only at multiples of 5 cycles from each other. The sequencer guarantees this
by letting every wait and drain last whole pair periods.

Latency budget
~~~~~~~~~~~~~~

The tile latency is counted from each word's own arrival in the input
register to its result word in the output register, because the write-back
offset is one number applied to every address. The row-``2k`` word arrives at
``T+1`` and its result word is registered at ``T+16``, and the row-``2k+1``
word arrives at ``T+2`` and its result at ``T+17``, so the tile latency is
exactly 15 cycles for every word, within the budget of 16. The east word of
row ``2k`` arrives at ``T+6``, so 10 cycles are spent after the east word,
within the budget of 11: window write 1, read and conversion 1, multiply 2,
wait for the sum of four 2, final add 2, pack 1 and output register 1.

The tile bench measures this as ``FIGURE tile_latency_cycles``.

Bank loop
---------

All eight bank controllers and all eight tiles work in lockstep from one
broadcast control word. For a word read at edge 0 (its address loaded into the
macro's input register):

=====  =====================================================================
edge   event
=====  =====================================================================
0      read address in the macro input register
1      macro read
2      read data register
3      bank multiplexer register (selects the current bank)
4      tile input register (channel crossing)
19     result word in the tile output register (tile latency 15)
20     bank write register (channel crossing)
21     write address, data and enable in the macro input register of the
       other bank (write multiplexer)
22     macro write
=====  =====================================================================

The write-back offset is therefore 21 edges from read address to write
address, and the bank loop is 22 cycles from read address to the macro write,
within the budget of 26. The write address is the read address of the word
delayed by 21 edges in the sequencer, so a result word is written to the same
address in the other bank. Only the slot-1 and slot-2 reads (rows ``2k`` and
``2k + 1``) produce write-backs. The bank controller asserts that the tile's
``out_valid`` is high exactly at the edges at which the delayed write enable
loads the bank write register.

Reads of a macro fall in slots 0 to 4 and writes of the other macro in slots
3 and 4 (``1 + 22`` and ``2 + 22`` modulo 5), so the two macros of a bank never
see a read and a write in one cycle while a step runs.

Sweep schedule
--------------

Normal operation
~~~~~~~~~~~~~~~~

A step sweeps 16 strips of 8 column pairs. The strips run in the order 1, 2,
..., 15, 0, so that the strips that need halo rows come last. The standard
microprogram (see Sequencer) gives this order. Every column pair takes one
period of 5 cycles, so a step without waits takes 640 cycles.

=================  ===========  =============================================
position           strip        extra work
=================  ===========  =============================================
0 to 11            1 to 12
12                 13           slot 4 re-reads row 0 (word ``p``) for the
                                south transmitter
13                 14
14                 15           row 32 from the north receiver in slot 3;
                                pairs 0 to 3 re-read row 31 (words ``2p``
                                and ``2p + 1``) in slots 3 and 4 for the
                                north transmitter; waits for the north row
15                 0            row -1 from the south receiver in slot 0;
                                waits for the south row
=================  ===========  =============================================

A transmitter sends a row as 16 values of two beats, 32 beats in all. Row 0
leaves during position 12, one word every 5 cycles, and reaches the south
neighbour about 50 cycles after position 12 starts, 30 cycles before the
neighbour needs it at position 14.

Row 31 timing
~~~~~~~~~~~~~

Row 31 is the critical one. With ``S`` the read-address edge of the first
column pair of position 14:

==========  ==============================================================
edge        event
==========  ==============================================================
``S+3``     first re-read of row 31 (slot 3 of pair 0)
``S+7``     word 0 in the tile input register
``S+9``     first beat in the tile's halo transmit register
``S+40``    last beat (32 beats, no gaps, since words arrive faster than
            they are sent)
``S+41``    last beat in the receiving tile's buffer (internal link across
            the middle channel); in the cluster's north edge register
            (external link)
``S+43``    last beat in the neighbour cluster's tile (external link: the
            sender's edge register, then the receiver's edge register)
``S+44``    the sequencer samples every tile's row-ready flag
``S+45``    first read address of position 15 (strip 0)
==========  ==============================================================

Without the wait, position 15 would start at ``S+40``. The wait for the row is
therefore 5 cycles, one pair period, when the neighbours are in step. A
receiver's row is complete when the first word that uses it reaches the tile
(``S+49``), with a margin of 6 cycles.

A sender never sends row 31 of step ``t + 1`` before its north neighbour has
used row 31 of step ``t``: the sender passes its position-14 wait of step
``t + 1`` only when the north neighbour has sent row 0 of step ``t + 1``,
which that neighbour does at position 12 of step ``t + 1``, after it finished
position 15 of step ``t``. Row 0 is safe in the same way with a margin of
more than 400 cycles.

Sweep boundary
~~~~~~~~~~~~~~

At the end of a step the bank that was written becomes the read bank. The
last write-back of a step (slot 2 of the last pair, edge ``L + 2`` with ``L``
the pair's read edge) is written at ``L + 24``. The first read of the next
step must be sampled by the macro after that edge, so its read address is
loaded at ``L + 25`` instead of ``L + 5``. The drain is 20 cycles (four pair
periods), within the 28 allowed. The first read of strip 1 in step ``t + 1``
reads row 1, which was written at position 15 of step ``t``: that read comes
60 cycles after the read that produced the row, 36 cycles after its write.

Rate
~~~~

=========================  ======  ==============================================
item                       cycles  note
=========================  ======  ==============================================
16 strips of 8 pairs       640     5 cycles a pair
wait for row 31            5       neighbours in step, one pair period
wait for row 0             0       row arrives 30 cycles early
drain                      20      sweep boundary
step                       665
=========================  ======  ==============================================

Eight tiles retire 4 updates per 5 cycles each, 6.4 updates per cycle while
pairs run. A step delivers ``8 * 512 = 4096`` updates in 665 cycles, 6.16
updates per cycle, against the required 6.0, which allows 42 overhead cycles a
step (``6.4 * 640 / 6.0 = 682.7``). Waits last whole pair periods, so a
neighbour that is 1 to 5 cycles late costs 5 more cycles a step and one that
is 16 to 20 cycles late costs 20 (685 cycles, 5.98 updates per cycle). The
rate is therefore met with neighbours up to 15 cycles apart. A run adds its start latency (up to 5 cycles) and the final
write-back (24 cycles) once. Over a run of four steps the expected figure is
``16384 / 2689 = 6.09``; the cluster bench measures it as
``FIGURE updates_per_cycle`` from the edge at which the run packet is accepted
to the edge at which the done answer is sent, with neighbour models on both
halo edges.

Sequencer
---------

The sequencer executes a 32-word microprogram held in flip-flops. Word ``w``
controls one half of a strip: column pairs 0 to 3 when ``w`` is even and 4 to
7 when ``w`` is odd. Hardwired counters give the step, the word (strip
position), the column pair and the slot. A step executes words 0 to 31, or
fewer if a word has ``last`` set.

====  ===========  ===========================================================
bits  field        meaning
====  ===========  ===========================================================
3:0   strip        strip ``k`` (rows ``2k`` and ``2k + 1``)
4     south_halo   slot 0 takes row ``2k - 1`` from the south receivers
5     north_halo   slot 3 takes row ``2k + 2`` from the north receivers
7:6   reread       0 none; 1 slot 4 re-reads row 0 word ``p`` for the south
                   transmitter; 2 slots 3 and 4 re-read row 31 words ``2q``
                   and ``2q + 1`` (``q = p mod 4``) for the north
                   transmitter, honoured only with ``north_halo`` set; 3 none
8     wait_south   before the word's first pair, wait until every tile's
                   south receiver holds a complete row
9     wait_north   the same for the north receivers
10    release_s    after the word's last pair, mark the south rows as used
11    release_n    after the word's last pair, mark the north rows as used
12    last         the step ends after this word
====  ===========  ===========================================================

Reads of rows -1 and 32 from the macro do not occur: a word that selects strip
0 without ``south_halo`` reads row -1 as row 255/8 wrapped (word address
``8 * (2k - 1) + p`` modulo 256), and the same holds for row 32. The standard
program never does this.

The standard program, loaded by reset:

=========  ======  ============================================================
words      strip   fields
=========  ======  ============================================================
0 to 23    1..12   word ``w`` selects strip ``w / 2 + 1``
24, 25     13      reread 1
26, 27     14
28         15      north_halo, reread 2, wait_north
29         15      north_halo, release_n
30         0       south_halo, wait_south
31         0       south_halo, release_s, last
=========  ======  ============================================================

A wait lasts whole pair periods: the sequencer checks the ready flags at the
slot-4 edge of each idle period and starts the word's first pair at the next
slot-0 edge when they are all set. A tile whose edge is fixed reports its
receiver as always ready.

A release reaches the tiles' ready flags 6 cycles after its request in slot 4
of the word's last pair, after the next word has been entered. A word that
waits for one side must therefore not directly follow a word that releases
that side, or it starts on the released rows. The standard program keeps
these words apart.

A word with ``north_halo`` and reread 2 is also held, like a wait, until 16
cycles have passed since the last row-31 re-read request. This keeps the
north transmitters from overrunning (see Halo units). The standard program is
never held by this rule, because word 28 is its only such word.

Pairs 3 and 4 of a strip meet across two words. The sequencer inserts a lead
period, one pair period long, where they would not follow each other
directly:

=========  ====================================================================
lead       when
=========  ====================================================================
pair 4     after the last pair of an even word, unless the next word follows
           at once: the even word is not the step's last, and the next word
           names the same strip and is not held by a wait
pair 3     before the first pair of an odd word that follows a lead period
           (after its wait, if it has one)
=========  ====================================================================

A lead period starts a pair in the tiles with the lead pair's number and
reads its centre rows in slots 1 and 2 of the named strip. It reads no halo
row, sends nothing, releases nothing and writes nothing back. The tiles
compute a result for it, which is dropped. The standard program needs no lead
period. A lead period lengthens the step by 5 cycles, and one before the
drain moves the drain later. After the last word, the sequencer idles four pair
periods (the drain), flips the current-bank bit and counts the step. When the
count reaches the run's step count the run ends with a done answer, after the
last write-back has been written.

Halo units
----------

Each tile has a north and a south halo unit, each with a receiver and a
transmitter on a 16-bit lane (see the interface document for the beat format).

The receiver holds one row of 16 FP32 values and a ready flag. A beat with
``first`` set starts a new row: it clears the ready flag, drops any partial
row and stores the high half of value 0. Each following beat stores the next
half, and the 32nd beat of a row sets the ready flag. A beat without
``first`` outside a row, or after the row is complete, is dropped. The ready
flag is cleared by the release in the control word, by an abort and by reset.
A fixed edge reports ready at all times and supplies the boundary value for
every column.

The transmitter buffers up to 6 words and sends each word as four beats:
point ``2q`` high half, low half, then point ``2q + 1`` high half and low
half. The first beat of word 0 carries ``first``. The north transmitter sends
row 31, the south one row 0. An abort or reset empties the buffer.

The north buffer depth follows from the row 31 timing of one word with
reread 2 that starts with an empty buffer: words arrive at ``S+7 + 5q`` and
``S+8 + 5q`` for ``q`` from 0 to 3, and word ``n`` leaves during
``S+9 + 4n`` to ``S+12 + 4n``, so at most 5 words are held. The buffer is
empty at ``S+41``, 21 cycles after the word's last re-read request at
``S+19``. The sequencer's 16-cycle hold puts the next such word's first read
at ``S+36`` or later and its first word into the buffer at ``S+43`` or later,
so every such word starts with an empty buffer. The south transmitter takes
at most one word every 5 cycles and sends one every 4, so it never holds more
than 2.

Resets
------

``rst_n`` (core)
  Asynchronous assertion and synchronous release through ``katla_reset_sync``
  (two stages), then stage 1 and stage 2 registers in the top, then one
  register stage in each tile. Stage 1 clears ``fab_rx_ready``. Stage 2 resets
  every other top register, and each tile's own stage resets the tile. While
  stage 1 or stage 2 is active, ``fab_rx_ready`` is held low, so it falls with
  the first stage and rises only after the last stage that resets
  ``katla_cfg`` has released. A reset aborts any run or BIST, empties the
  packet parser and the answer path, clears the current-bank bit, the halo
  units, the MBIST results on the ``clk`` side, the test-mode synchronizer's
  consumers and all control state, and loads the standard microprogram, zero
  coefficients, zero boundary values and linked edges. Windows, halo buffers,
  pipeline data registers and the macros keep their contents, which no valid
  flag exposes. MBIST_STATUS in the TAP is not reset by ``rst_n`` (see Memory
  BIST for a reset during the copy).
  ``rst_n`` must be held low for at least 4 rising edges of ``clk`` with
  ``clk`` running.

``trst_n`` (test access)
  Asynchronous. It puts the TAP in Test-Logic-Reset with IDCODE selected,
  clears the test-mode register, the MBIST start level and the MBIST status
  register. It does not touch the ``clk`` domain: a run or a BIST in progress
  goes on, and a BIST in progress is no longer reported. ``trst_n`` must be
  held low for at least 1 period of ``tck`` (50 ns). Five ``tck`` edges with
  ``tap_tms`` high have the same effect on the TAP.

Both resets together reset the whole cluster. No port accepts a transfer
while the logic behind it is in reset. Halo beats that arrive during reset
are dropped. A reset of one cluster alone breaks the sweep of its tile
columns; every cluster of the column must then be aborted and restarted (see
the interface document).

The clock domains meet in four places, each bounded in timing by a maximum
delay with a written reason:

=================  =========  ================================================
signal             direction  scheme
=================  =========  ================================================
MBIST start        tck > clk  level, two-stage synchronizer; BIST starts on a
                              rising edge only when no BIST is active, and
                              for 4 cycles after ``rst_n`` releases the edge
                              history is loaded without starting
test mode          tck > clk  level, two-stage synchronizer, static in scan
MBIST done         clk > tck  level, two-stage synchronizer
MBIST results      clk > tck  held data, copied on the falling ``tck`` edge
                              at which the synchronized done is first high,
                              and kept only if it is still high at the next
                              two falling edges
=================  =========  ================================================

Clocks and modes
----------------

``clk`` drives every register of the top, the 16 macro clock pins and the 8
tile clock pins. The top's registers are balanced to the tiles' port registers,
so that both see the same mean arrival. ``tck`` is asynchronous to ``clk`` in
every mode.

Clock distribution
~~~~~~~~~~~~~~~~~~

The distribution is drawn from the floorplan before the tree builder runs
(``flow/cluster/clock_tree.tcl``), and every buffer of it stands in a channel
or a band, never over a tile or a macro.

* Tile spine. A root buffer beside the ``clk`` port feeds a trunk buffer where
  the centre-line channel meets the channel between the tile rows. From there
  an H runs along that channel: its centre stands midway between the west
  channels of columns 0 and 3, its two arms midway between columns 0 and 1 and
  between columns 2 and 3. One buffer stands where each column's west channel
  meets the H, midway in height between that column's two clock pins, and a
  BUFx8 stands beside each tile's clock pin. The eight tiles are identical R0
  copies, so every pin sees the same buffers and the same wire, and the pins
  get a sharp edge, as the tiles' views assume.
* Band taps. A branch buffer on the trunk feeds an H along the middle of each
  band, through the centre-line channel, with four taps in each band, one at
  the centre of each tile column's section. Every register, clock gate and
  macro clock pin of the top belongs to the tap of its band and section, and
  the tree builder grows one tree under each tap, about one tile wide, and the
  sequencer's gated clocks below them. The builder never sees a tile pin.
* Threshold voltage. The spine, the taps and the builder's buffers are LVT,
  as the tiles' own trees are, so that both sides of the balance move alike
  from corner to corner.
* Wires. The spine's and the bands' long nets take double spacing on M4 to
  M7, at the layers' minimum width, which the kit's width tables require.
* Balance. After the builder, at the slow corner, the tiles' port registers
  are taken at the mean pin arrival plus the tiles' own insertion to their
  port registers, which the tile flow writes beside its views. Every tap, and
  the spine's H, whose mean arrival lies more than half a delay step before
  the latest of them gets BUFx4 delay buffers ahead of it
  (``flow/cluster/clock_balance.tcl``).

Every SRAM input needs about 50 ps of hold, which is repaired with HB delay
cells.

=======  ==========  =========================================================
mode     clk period  case analysis
=======  ==========  =========================================================
func     1.25 ns     ``scan_en`` 0, test mode 0, BIST inactive
shift    10 ns       test mode 1, ``scan_en`` free
capture  1.25 ns     ``scan_en`` 0, test mode 1
bist     1.25 ns     ``scan_en`` 0, test mode 0, BIST active
=======  ==========  =========================================================

The tile has the modes ``func``, ``shift`` and ``capture``. In test mode the
reset synchronizer and each tile's reset stage are bypassed, so that the
``rst_n`` port resets the logic directly. Setup uncertainty is 38 ps and hold
uncertainty 10 ps at every level, with 5% on-chip variation derates.

Tile port budgets are the project's own: 50% of the period for inputs and
outputs, except ``scan_out`` at 40% and ``scan_in`` at 60% of the shift
period. The tile's ``scan_out`` leaves a lockup latch that opens on the
falling edge, about 5.1 ns into a 10 ns shift period, so a 50% output budget
would leave no margin.

The tile's timing views hold single-value setup and hold constraints, found
for a sharp edge at each input, and give each data input a slew limit of 120
ps, which the cluster's repairs and sign-off keep. At the limit the first
cell behind a pin is about 25 ps slower than the view says; the flat timing
check over both netlists reads the rest. In capture, the tiles' reset inputs
reach every clock gate's enable in one cycle (the reset stage is bypassed),
which makes that path the tightest of the tiles' inputs.

Test
----

Scan
~~~~

Full scan uses 12 chains at the cluster. Chain ``c`` runs from ``scan_in[c]``
through top segment A, through the tiles in the order 0, 1, 2, 3, 7, 6, 5, 4
(east along the south row, then west along the north row, every hop between
neighbouring tiles), through top segment B to ``scan_out[c]``. Every tile splits
its flip-flops over its 12 segments, and the top splits its own over 24
segments, so that chain lengths agree within 2%. Each tile has a lockup latch
(``DLLx1``) at every scan input and every scan output. The TAP, the test-mode
register and the synchronizers are not on any chain.

Scan is inserted after synthesis. Yosys maps flip-flops to ``DFFHQNx*``, and
the project's own database scripts swap them to ``SDFHx*`` after floorplan
and stitch the chains by location after global placement. ``SDFHx*`` has only
an inverted output, so segments invert. Clock gates are ``ICGx1`` with the
test enable on ``scan_en``.

Memory BIST
~~~~~~~~~~~

MBIST runs March C- on all 16 macros at once, at 800 MHz, started by the TAP
instruction MBIST_START:

=======  ==========  ================
element  order       operations
=======  ==========  ================
M0       up          w D
M1       up          r D, w ~D
M2       up          r ~D, w D
M3       down        r D, w ~D
M4       down        r ~D, w D
M5       up          r D
=======  ==========  ================

The algorithm runs twice, first with the solid background ``D = 0`` and then
with the checkerboard ``D = 0x5555...5`` at even addresses and ``0xAAAA...A``
at odd ones. Every operation takes one cycle, so a run takes 5120 operation
cycles. BIST starts at the third or fourth ``clk`` edge after the start level
rises (two synchronizer stages and the edge detection) and is then active for
5,127 cycles (STATUS bit 33): 5,120 operation cycles and 7 to compare the
last read. Done rises as it ends. Each macro has a sticky fail flag and the
address of its first failing read, in the order of the run. Done, the fail
flags and the addresses hold until the next start or ``rst_n``. A BIST start
during a run aborts the run without a done answer, and the grid contents are
lost.

The TAP copies the results into MBIST_STATUS on the falling ``tck`` edge at
which the synchronized done is first seen high, and shows the copy only when
the synchronized done is still high at the next two falling edges. Until then
MBIST_STATUS reads all zero. When ``rst_n`` or a new start clears the results
before the copy, the synchronizer is low by the second of those edges and the
copy is dropped, so MBIST_STATUS never shows results other than those of the
BIST that ran. ``rst_n`` does not change MBIST_STATUS after that. In every
case MBIST_STATUS reads either no result (every bit 0) or that BIST's own
result.

TAP
~~~

An IEEE 1149.1 controller with a 4-bit instruction register. The captured
instruction is ``0001``. There is no boundary scan. The instruction
register, the MBIST start level, the test-mode register and the MBIST status
change on the falling edge of ``tck`` in Update-IR, Update-DR or
Test-Logic-Reset, and hold while ``tck`` stops low.

============  =====  ======  ==========================================================
instruction   code   length  data register
============  =====  ======  ==========================================================
IDCODE        0001   32      ``0x14B41001``: version 1, part ``0x4B41``, no
                             manufacturer code; selected in Test-Logic-Reset
MBIST_START   0010   1       bypass register; the MBIST start level is high while
                             this instruction is in the instruction register, and
                             its Update-IR clears the MBIST status
MBIST_STATUS  0011   146     bit 0 done, bit 1 any fail, bit ``2 + 9m`` fail of
                             macro ``m``, bits ``3 + 9m`` to ``10 + 9m`` its first
                             failing address (0 for a macro that did not fail);
                             copied from the ``clk`` side when the synchronized
                             done rises after an MBIST_START (see Memory BIST),
                             and cleared by ``trst_n``, in Test-Logic-Reset and
                             at every Update-IR of MBIST_START
TEST_MODE     0100   1       test-mode register, captured at Capture-DR and written
                             at Update-DR; cleared by ``trst_n`` and in
                             Test-Logic-Reset
BYPASS        1111   1       captures 0; every code not listed selects it too
============  =====  ======  ==========================================================

Data registers shift least significant bit first. ``tap_tdo`` changes on the
falling edge of ``tck``, and ``tap_tdo_en`` is high in Shift-IR and Shift-DR.

Floorplan
---------

Tile
~~~~

The tile's core is its cell area after scan insertion over 0.60, with a width
of 1.4 for each 1 of height, on the row and site grid, and the die adds a
1.08 um margin on every side. The netlist at window depth 8 has 3,516.0 um2
of cells. Its flip-flops become scan flip-flops, 337.8 um2 more, and the 24
lockup latches add 5.2 um2, so 3,859.0 um2 over 0.60 gives a core of 94.878
by 67.770 um (6,429.9 um2) and a die of 97.038 by 69.930 um (6,785.9 um2)
(runs record ``tile-synth-cts-2``). The cluster's floorplan is built on this
die, which the tile flow holds from then on (``TILE_DIE``). With placement
buffers, hold cells and taps the routed tile has 4,002.9 um2 of cells and a
utilization of 62.7% (``tile-signoff-6``).

The stream and control pins are on the west edge, results on the east edge
and the halo links on the north and south edges. Stream pins are on M4 and M6,
halo pins on M5. The tile routes on M1 to M6 only. Its grid has M1 and M2
rails with M5 and M6 straps, and its supply pins are on M6. The four elements
sit in a 2 by 2 arrangement between the input stage on the west and the output
stage on the east.

Cluster
~~~~~~~

Two rows of four tiles with channels of at most 12 um between tiles, between
the rows and at the west and east edges. Channels carry repeaters only. The
macros stand in two bands of eight, each macro 16.72 by 42 um. Bank 0 of a
tile stands under the tile's west edge, mirrored, and bank 1 under its east
edge, so that the pins of both face the bank logic between them:

* the south band holds the lower row's macros (two under each tile) with their
  bank controllers, the sequencer, the configuration unit, MBIST, the TAP,
  the south halo edge registers and the fabric, test and scan pins;
* the north band holds the upper row's macros with their bank controllers and
  the north halo edge registers.

Both bands are 46 um high, and the die follows the tile (runs record
``cluster-place-1``):

* across, ``4 * 97.038 + 5 * 12 = 448.2`` um, rounded down to 448.032 um;
* up, ``2 * 46 + 2 * 69.930 + 12 = 243.9`` um, rounded down to 243.648 um.

The die is 109,162.1 um2. Rounding down keeps every channel within 12 um with
the tile origins on 0.048 um in x and 0.192 um in y, where the tiles' M4, M5
and M6 pins lie on the cluster's tracks. The channels between tiles and at the
east edge are 11.970 um wide, the west channel 12.000 um and the channel
between the rows 11.862 um. The south band is 45.888 um high and the north
band 46.038 um.

Top signals route on M2 to M7, with M1 for the rails, and over the tiles on
M7 only. M8 and M9 carry power only. The top grid has M7 straps joined to the
tiles' M6 pins, M5 straps over the macros' M4 pins, and wide M8 and M9 straps
under a bump array of 50 um pitch with alternating VDD and VSS.

Size
~~~~

The top was planned at 18,000 cells. Synthesis gives 25,009 (runs record
``cluster-route-5``): 24,985 standard cells and 24 macro instances, the 16
macros and the 8 tiles. The top is over the plan mostly in the bank
controllers, which register the 64-bit read, multiplexer, write and load data
of both macros, and within the locked ceiling of 36,000. The first synthesis
(``cluster-synth-1``) gave 25,020. The counts by unit are those of the
hierarchical netlist of ``cluster-route-5``:

================================  =========  ==========  ======
unit                              instances  cells each  cells
================================  =========  ==========  ======
``katla_bank``                    8          2,042       16,336
``katla_cfg``                     1          3,083       3,083
``katla_seq``                     1          2,467       2,467
``katla_tap``                     1          1,412       1,412
``katla_mbist``                   1          1,037       1,037
``katla_sync``                    3          5           15
``katla_reset_sync``              1          6           6
top level                                                629
standard cells                                           24,985
macros and tiles                  16 + 8                 24
================================  =========  ==========  ======

The top level holds the 288 halo edge registers and the two reset stages (290
flip-flops with their 290 output inverters), 32 AND gates of the edge
registers' synchronous resets, 15 buffers and 2 tie cells. After placement,
the clock tree and the ECO stages the top has 31,215 cells
(``own-checks-6``). The tile synthesizes to 26,146 cells against the 26,000
planned (``tile-signoff-6``).

Power and IR drop
~~~~~~~~~~~~~~~~~

The static IR drop limit of 3% per rail at 1.25 times the sweep power is
shared between the levels: 2.1% at the cluster and 0.3% in the tile, 2.4% at
sweep power. Each macro is taken as 4 mW (accessed every cycle; the macros
have no power model), 64 mW in all, split over the two bands so that no row of
bumps carries all of it.
