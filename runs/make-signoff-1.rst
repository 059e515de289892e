make signoff from a clean checkout, first run
=============================================

``make signoff`` with ``build/`` linked to an empty cache folder, on the
15-core machine, started at 03:03:42 at commit ``ae9c3a3`` (the tile's and
the cluster's flows on 14 threads, sign-off with ``--record``). It did not
run in one go: the cluster's global route failed, was fixed at its cause,
and the same ``make signoff`` was started again on the same ``build/``,
which kept the finished tile and the cluster's placement and tree.

Attempt 1 (``ae9c3a3``, 03:03 to 05:10)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - exit
     - minutes
   * - ``cluster-synth`` (beside the tile's flow)
     - 0
     - 1.3
   * - ``tile-flow``: synthesis to GDS, ECO stage, views
     - 0
     - 78.5
   * - ``signoff-tile`` (``-j 4``, beside the cluster's flow)
     - 0
     - 31.1
   * - ``cluster-flow``
     - 2
     - 47.1

The tile: detailed route 44.2 min on 14 threads, five rounds (7,635, 880,
606, 21, 0 markers), 9.1 h of CPU; the ECO stage found nothing to change
and kept the routed database (its last lines, read while the run went on:
``eco: 0 cells added, 0 resized or moved, 0 nets touched`` and ``eco:
nothing to change, the routed database is kept``). The tile rebuilt to the
same database as ``tile-route-3``: its placement and routed pictures are
byte for byte the committed ones, and sign-off's
figures equal those of ``tile-signoff-7`` to the last digit (hold
8.758 ps, wire length 115,089 um, power 9.7875 mW), so
``runs/signoff.csv`` was rewritten unchanged. Tile sign-off::

  SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

It took 31.1 min, not 17, because a placement exploration
(``cluster-density-1``) ran beside it and loaded the machine to 20 threads
for part of that time.

The cluster's global route failed after its 30 rounds against overflow::

  M4   ...   1 /  0 /   3
  M5   ...   0 /  3 /  70
  M6   ...   1 /  0 /   7
  M7   ...   0 /  2 / 306
  Total      2 /  5 / 386
  [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 0%
  [ERROR GRT-0116] Global routing finished with congestion.

The two-dimensional overflow was one gcell row, y = 34.77 to 35.34 um and
x = 200 to 215 um, over the macro of tile 1's bank 1 in the south band
(capacity 7, demand 8), on nets of bank 1, the configuration unit and
the band's clock leaves; the overflow grew again after round 20 (the reports
of rounds 20, 25 and 30). M7 carried 4.1% of the route and M6 20.6%.
``cluster-route-9`` had passed the same stage after 19 rounds with the
earlier tile views; the final views' timing moved the placement enough to
tip it. The run was stopped at 05:10 (its cluster sign-off had started with
no database).

Fixes
-----

- ``66f949a``: M6 and M7 keep no global-route margin (10% before), as the
  router suggested (``grt_layers.tcl`` gives the cause).
- ``04f15b0``: the tile's views follow its final database's file. A
  restart at ``66f949a`` began to rerun the tile's ECO stage, because the
  views hung on the phony ``eco`` target, which would have rewritten every
  tile view and, through the cluster's Liberty prerequisites, restarted the
  cluster from its floorplan. It was stopped after one minute, before it
  wrote any database; it had removed the ECO folder's ``6_1_fill.odb``
  (the sign-off, the own checks and the hand-off read ``6_final.odb``) and overwritten the tile's
  ``6_eco.log`` of attempt 1, whose last lines are quoted above from the
  run's console.

Attempt 2 (``04f15b0``, from 05:15)
-----------------------------------

``make signoff`` again on the same ``build/``: the tile's flow and the
cluster's synthesis were up to date (0 s); the tile's sign-off ran again
(SIGNOFF PASS, 27 checks, 29.1 min, the same figures); the cluster's flow
started at its global route from the tree of attempt 1.

Cluster global route (16.5 min, two threads in use on average): 15 extra
rounds and no overflow, 602,811 um of wire (678,572 in ``cluster-route-9``).
On the global route's parasitics after its repair (221 buffers in 131 nets,
116 hold cells; the tree's repair had added 2,322): setup +3.2 ps at SS, TNS
0, hold +4.1 ps at FF, one pin over the slew limit (``u_cfg/_4268_/A1``,
321.7 ps against 320). The tree, as built in attempt 1 and measured by
``clock_balance.tcl`` on the placement's parasitics: the tiles' port
registers at 545.8 ps at SS and the top's 585 port registers at 529.1 to
555.7 ps (26.6 ps apart), 308.8 ps and 288.6 to 302.9 ps at FF.

Cluster detailed route (14 threads), by round:

.. list-table::
   :header-rows: 1

   * - round
     - markers after it
     - minutes
   * - 0
     - 10,614
     - 24.6
   * - 1
     - 1,255
     - 30.8
   * - 2
     - 694
     - 11.4
   * - 3
     - 80
     - 7.4
   * - 4
     - 63
     - 20.2 (one thread busy)
   * - 5
     - 62
     - 16.9 (one thread busy)
   * - 6
     - 62
     - 20.2 (one thread busy); the route was stopped at 07:59 in round 7

After round 5 (the router's report of that round)::

  Viol/Layer          M2     M3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      2      0      5      0      2      0
  EOL                  1      0      4      0      0      0      0      0      0
  Metal Spacing        1      1     13      0      0      0      0      0      0
  Short                0      0      0      0      1      1     23      1      1
  eolKeepOut           3      0      0      0      0      0      3      0      0

51 of the 62 markers lie in one patch of the south band, x = 200 to 220 um
and y = 10 to 40 um, where attempt 1's global route overflowed: M6 shorts
and M4 spacing between ``bus_data``, the configuration unit's nets, bank 1
and the band's clock leaves. Of the rest, three are at tile 4's pin
``tile_n_rx_data[13]`` on M6 (a short with VDD and the tile), five on M2 at
(188.6, 203.5) um, the others single. The router spent rounds 4 to 6 on the
patch with one thread each and removed one marker; the route was stopped
at 07:59 as not converging.

Cause, as read on the global route's database: the patch lies over the macro
``g_bank[1].g_macro[1]`` (tile 1's bank 1, x = 201.3 to 218.0 um, up to y =
43.1 um), whose obstructions take M1 to M4. The south band is 46 um tall, so
above its macros there are only about 3 um of rows, and every east-west wire
between the band's logic on either side of a macro crosses it on M6, the one
horizontal layer left. The band's middle, between tile 1's bank 1 and tile
2's bank 0, holds the configuration unit and the sequencer, which talk to
all eight bank controllers (``doc/images/cluster_placed.png``): 839 cells
(116 um2) stand between x = 200 and 225 um in the band. Taking M6's
global-route margin away let the global route pass by planning more M6
over the macro than the detailed route can draw. Fixes that address it, not
yet tried: keep the configuration unit's and the sequencer's logic away from
the macros' tops or split it between the bands, or cross the macros on
another layer; a lower placement density only thins the logic there (below).

A run of the cluster with the final tile views and a placement density of
0.35, from this run's floorplan, was started at 07:31 in a folder of its own
(``cluster-density-1``, second part): 455 cells (60.8 um2) between x = 200
and 225 um, its global route 15.0 min with 10 extra rounds, setup -5.8 ps
(TNS -9.8 ps) and hold +14.7 ps; its detailed route started at 07:59 on 14
threads, left 9,126 markers after its first round (21.1 min) and 9 after
its eighth (84.8 min of rounds); after its sixth the 19 left stood along the
same macro's east edge, at tile 4's pin ``tile_n_rx_data[13]`` (which
failed here too) and in one place elsewhere (``cluster-density-1``). It
ended clean after 11 rounds, 93.9 min for the stage.

What was not run
----------------

The cluster's detailed route was stopped unfinished, so the cluster's fill,
final report, ECO stage, views, sign-off, its own checks, flat timing, the
IR margin, the hand-off views and the release were not run on this flow's
database, and the run gives no wall time for a whole ``make signoff``. The
stage times: tile 78.5 min to its views (44.2 min of it the detailed route
on 14 threads); cluster synthesis 1.3 min; cluster synthesis to tree 22.7
min (global placement 10.9 min of it, beside the tile's sign-off and an
exploration); global route 22.4 min (failed), then 16.5 min; detailed route
147 min from its start to the stop, rounds 0 to 6 taking 131.5 min of it.
Of the tile's own checks in phase 3, attempt 1 ran two before it was
stopped, on the final tile::

  core 94.88 x 67.77 um, utilization 63.8%, aspect 1.400
  chains 12, 385 to 386 flops
  check_floorplan: pass
  slvt 7235 of 28093 cells, 25.8%
  check_slvt: pass

The others (port registers, scan shift, four-state reset, cells by class)
were not reached in either attempt; ``own-checks-7`` ran them on the same
database.
