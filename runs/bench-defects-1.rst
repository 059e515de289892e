Cluster bench on five defects seen at the ports
===============================================

Five defects of the cluster's RTL were seen at the ports after layout: an
ABORT lost in the last slot of a word or of the drain, wrong results from
legal microprograms whose pairs 3 and 4 of a strip are not 5 cycles apart, an
overrun of the north transmitters when both words of strip 15 re-read row 31,
MBIST_STATUS reading done with no fail after ``rst_n`` alone during the done
transfer, and the TAP updating on the rising instead of the falling ``tck``
edge. Each got a cluster bench test, run first on the RTL of commit
``0cc8be6`` and then on the mended RTL (``d2a4e3c``, then ``5262a50``).

Causes and mends
----------------

- ``katla_seq``: ``period_end`` was not qualified by ``active_q``, so a kill
  that landed with ``slot_q`` at 4 was followed by ``enter_word`` one cycle
  later. A period now ends only while the run is active.
- The tile takes the east operand of pair 3 from the pair token 5 cycles
  later and the west operand of pair 4 from the one 5 cycles earlier. A wait
  before an odd word, ``last`` on an even word or a next word of another
  strip broke that. The sequencer now inserts lead periods, which read the
  neighbour pair's centre rows with no write-back (specification, Sequencer).
  The standard program has none, so its timing and the workload figure are
  unchanged.
- Sixteen row-31 words reached a 6-word transmitter in 40 cycles. No depth
  covers every legal program, so the sequencer holds a word that re-reads row
  31 until 16 cycles after the last re-read request, and every such word
  starts with an empty buffer (at most 5 words held). The tile is unchanged.
- The TAP copied the ``clk``-side results 2 to 3 ``tck`` edges after done
  rose, with bit 0 constant 1, while ``rst_n`` could clear them in that
  window. The copy is now shown only if the synchronized done is still high
  two falling edges later, and otherwise dropped.
- The instruction register, the MBIST start level, the test-mode register and
  the status clear took the rising edge that leaves Update-IR or Update-DR.
  They now take the falling edge in the state, as IEEE 1149.1 has it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - test
     - RTL before the mend (first lines)
     - mended RTL
   * - ``abort_slot``
     - all 32 cases fail: ``ABORT at R+19: STATUS after its answer reports
       run active 1``, ``halo_s_tx lane 0 sends a beat 476 cycles after the
       abort was accepted``, ``ABORT at R+19: DONE for the aborted run``
     - pass
   * - ``program_pairs``
     - ``program (a): tile 0 word 243 reads 40095e5d40a45931, expected
       3fdeaad840a45931``; (b) word 91 and (c) word 148 likewise
     - pass
   * - ``reread_north``
     - ``halo_n_tx lane 0 step 0 beat 31 is 27fe, expected 2dc6``; ``tile 4
       word 1 reads 4057ce8440a0fa0d, expected 3ed31d0040bb2a20``
     - pass
   * - ``done_reset``
     - ``rst_n 49 cycles after done: MBIST_STATUS any-fail is 0`` (failing
       offsets 49 to 128 from the earliest possible done, 29 to 108 after the
       old RTL's done, at 50 ns; 250 to 500 at 200 ns)
     - pass; no result up to about offset 88, then the BIST's own result
   * - ``tap_update``
     - ``tck stopped in Update-IR of MBIST_START: STATUS BIST active is 0``
     - pass

Sign-off on the mended RTL (``signoff run signoff/cluster.toml --only
lock,design,bench``, commit ``1eaf51c``)::

  PASS  bench        16 of 16 items passed, 98 s
          note: the runs took 140 s in all; over 40 s makes gatesim and mutants slow
  figures: bench_updates_per_cycle=6.1502

With coverage and mutants (at ``d2a4e3c``, ``-j 2`` on a shared machine,
29 min): lines 99.6%, branches 98.5%; mutants 28 of 30, 20 of 20 in control
logic. The survivor ``katla_tap`` ``status_armed_q`` stuck at 1 was new: no
test read MBIST_STATUS after a ``trst_n`` or Test-Logic-Reset during a BIST.
The test ``bist_trst`` does (all 146 bits must read 0 after that BIST ends),
and ``bist_reset`` now requires a clear status for its ``trst_n`` 12 half
periods before done. Seen failing on a scratch copy of the RTL with the
mutant. Then, with ``-j 3`` (15.4 min)::

  PASS  mutants: all 29 of 30 (96.7%), control 20 of 20 (100%)

The one survivor is bank 7's read-back tag, which the verification document
discusses. ``program_pairs`` also runs a program that changes strip after
every word (24 lead periods a step, 789 cycles, the standard step's result
at every point) and the same with ``last`` on word 2.

What was not covered
--------------------

- The bench cannot probe the north transmit buffer (the sign-off design check
  forbids reaching into the design), so its occupancy is seen only through
  the data on ``halo_n_tx``.
- The status clear at Update-IR of MBIST_START passes on the old RTL too,
  because only Capture-DR reads the status, after the rising edge.
- At 200 ns ``tck`` the reset sweep takes every 50th cycle; at 50 ns every
  cycle from 0 to 252.
- ABORT at the end of the last step's drain and the kill of a BIST start have
  no case of their own.
- The gate-level runs of the new tests were not made.
- The bench runs take about 140 s of CPU against 16 s before, mostly in the
  reset sweep, which the mutant check runs for each surviving mutant.
