Cluster ECO stages again: clock-tree ECO, then timing ECO on its SPEF
======================================================================

The routed cluster of ``cluster-route-5`` (its base variant) went through the
ECO stages again, after the misses of ``cluster-signoff-2`` were read path by
path::

  make -f flow/cluster/Makefile -o finish eco NUM_CORES=10 TILE_VIEWS=build/tile_tmpviews

``-o finish`` keeps the routed database, whose inputs (the tile's views) are
newer than it. ``TILE_VIEWS`` named views written from the tile's earlier ECO
database with the scan_out gates' enable moved to test_mode and not routed
(``scripts/views.tcl`` on it, one session a corner), because the tile's own
ECO stage was still running (``tile-signoff-6``); they differ from the
tile's final views in that enable wire alone. Sign-off used the final views.

What the ECO database of cluster-route-5 showed
-----------------------------------------------

The worst setup path of ``cluster-signoff-2`` (-97.6 ps at SS) read the same
on the flow's SPEF and on sign-off's, so the 100 ps between the ECO stage's
own analysis (+1.8 ps) and sign-off came from the ECO stage's repairs, which
read nets that they had made as wires without parasitics (EST-0027)::

     1   25.253  358.814  147.627 1245.835 v u_cfg/wire12654/Y (HB1xp67_ASAP7_75t_L)
    ...
     1    0.675   33.276  106.263 1809.475 v hold10048/Y (HB4xp67_ASAP7_75t_R)
    ...
                          581.329  581.329   clock network delay (propagated)   (launch)
                          477.320 1727.320   clock network delay (propagated)   (capture)

- ``wire12654`` is a wire buffer that repair_design made of a delay cell: the
  cluster had freed the ``HB*`` cells for the SRAM inputs' hold, and design
  repair took them too. Three more such buffers drove the capacitance and
  slew misses (``load_slew12658``, 33.3 fF).
- ``hold10048`` is a hold delay cell at the endpoint, put there while setup
  on the unrouted new nets read as met.
- The launch register is clocked 104 ps after the capture register. Its leaf
  hangs on ``clkbuf_6_12_0_clk_regs``, which stood at (118.0, 83.7) um in the
  channel between tiles 0 and 1 while its sixteen loads lie at x 184 to 198,
  y 19 to 37 um: 71 ps of wire and 218 ps of slew at the leaves.

The tree's buffers, listed by the distance from each to the centre of its
loads, showed nine of the register tree 60 to 131 um away, five at
x = 118 um, and five wire buffers that repair had put on clock nets
(``wire9805`` to ``wire9809``); ``wire9807`` drove the configuration unit's
port registers' leaves from 83 um away. This is design review row P6.

Clock-tree ECO
--------------

``flow/cluster/clock_eco.tcl`` was judged on the global router's estimate of
the routed database (incremental global route, the moved cells legalized),
one change at a time; the port registers' arrivals at SS about their mean:

.. list-table::
   :header-rows: 1

   * - version
     - earliest
     - latest
   * - before
     - -49.4 ps
     - +89.0 ps
   * - tree buffers with four or more loads moved to their loads' centre
     - -42.8 ps
     - +74.1 ps (a buffer moved beside one end of loads 199 um apart)
   * - that move only where the loads lie within 60 um
     - -46.4 ps
     - +70.4 ps
   * - a twin for the further half of loads spread over 100 um
     - -44.6 ps
     - +62.1 ps

A first version also took the builder's dummy loads (``clkload*``) for tree
buffers and moved 2,805 clock pins; it was caught in that estimate and
mended. The final version moves 21 buffers, keeps 2, splits 3 and moves one
register clock pin (``u_seq/write_tag_delay[39]``) off an inner net. It runs
as the stage ``eco-clock`` (no repair), routed and extracted as the variant
``eco_clock``, so that the timing ECO reads the moved clock wires from a
SPEF.

Repairs on the global router's estimate, tried and dropped
----------------------------------------------------------

To give the repairs parasitics on the nets that they make, the ECO stage was
run on the global router's estimate in place of the SPEF. In five probes on
the routed database: repair after ``estimate_parasitics -global_routing``
works on an unedited database, but stops with EST-0104 (inconsistent
parasitics state) once the database was edited by odb after an estimate,
with or without a detailed placement and an incremental route between; with
the estimate taken only after the edits, most nets had no global route
(RSZ-0074), and a full ``global_route`` on the routed database routed in 9 s
and read +182 ps. The ECO stage stays on the SPEF, keeps a setup margin of
25 ps, and gives the delay cells to hold repair alone.

The cluster's first try of this run also stopped there (EST-0104); the tile's
ECO stage, which was running beside it, stopped after its detailed route
because ``scripts/eco_routed.tcl`` had been rewritten in place under it:
OpenROAD reads its script as it runs. Scripts in use are now replaced by a
new file, never rewritten.

Flow SDC
--------

- The eight-period multicycle from scan_en through the tiles' scan_out is
  gone: the tiles' gates take test_mode.
- test_mode from ``u_test_mode_sync`` through a tile's scan_out to the next
  tile's input latch read -331.0 ps in half a period on the global router's
  estimate. The flow declares it false (design review P5: the synchronizer's
  output changes only on a TAP write, and every sign-off mode holds it).
- A hold uncertainty of 40 ps on the tiles' clock pins (design review P7).

Clock-tree ECO stage
--------------------

``eco-clock`` (84 min, nearly all in the detailed route at 10 threads beside
the tile's ECO)::

  clock eco: 21 tree buffers moved to their loads (2 kept), 3 split, 1 register clock pins moved to leaf nets
  eco: no repair
  eco: 3 cells added, 21 resized or moved, 41 nets touched
  eco: 72 cells in a row within 1 um of a moved cell, 0 marker sources, 179 nets routed again
  [INFO DRT-0199]   Number of violations = 1560.
  [INFO DRT-0199]   Number of violations = 272.
  [INFO DRT-0199]   Number of violations = 251.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.

Timing ECO stage
----------------

On the clock ECO's SPEF, the SDC read after it, before any repair: setup
+23.2 ps, hold -42.5 ps (the tiles' inputs under the new 40 ps uncertainty,
and sequencer scan inputs whose clock moved). Design repair with a 150 um
wire limit found 23 slew violations and 101 long wires and inserted 165
buffers on 120 nets; setup repair, with its 25 ps margin, had one endpoint
(one cell swapped to a faster Vt); hold repair inserted about 470 buffers
from -42.5 ps to +10.0 ps, and the delay-cell script found nothing left::

  worst slack min 10.0
  worst slack max 30.6
  eco: 643 cells added, 4 resized or moved, 711 nets touched
  eco: 1464 cells in a row within 1 um of a moved cell, 0 marker sources, 3162 nets routed again
  [INFO DRT-0199]   Number of violations = 12360.
  [INFO DRT-0199]   Number of violations = 527.
  [INFO DRT-0199]   Number of violations = 373.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.

The stage took 87 min (04:08 to 05:35), nearly all of it in the detailed
route at 10 threads beside the tile's ECO stage.

First reading
-------------

An own STA run (func mode, sign-off's Liberty files with the interim tile
views, the variant's SPEF from the flow's final report) before sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - ``cluster-signoff-2``
     - this database
   * - setup, func, SS
     - -97.6 ps
     - +21.6 ps (bank 7's macro enable)
   * - hold, func, FF
     - -3.7 ps
     - +3.2 ps
   * - pins over the slew limit, SS
     - 32
     - 22 (worst 560.6 ps at ``g_bank[5].u_bank/_3371_/A2``, behind the
       hold delay cell ``hold12955``)

The slew misses sit behind hold delay cells and on long wires that the
repairs made: those nets have no parasitics in the ECO's analysis until they
are routed (EST-0027). A second round of design repair on this database's
SPEF would see them; it costs another detailed route (87 min here) and was
not run in this session.
