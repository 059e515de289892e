Cluster, ninth route: the clock distribution and repair in the flow
===================================================================

The cluster was built again from synthesis with the flow of this record's
commit: the clock distribution of ``cluster-clock-1`` (spine, eight band taps,
balance), the top's logic taken back into the bands after global placement
(``band_snap.tcl``), hold repaired to 15 ps after the tree and after global
routing (20 ps at the tiles' clock pins, down from 40), design repair with
10% margins and repeaters on wires over 150 um, global-route margins of 50%
on M2 and 35% on M3, and one ECO stage that names no instance.

Synthesis, placement, the tree and global routing ran on 6 threads with the
tile's earlier views for timing (``tile-signoff-6``) and the LEF of
``tile-route-3``, which has the same pins and outline as its final one,
beside the tile's own run; the folder then moved to ``build/cluster`` and the
detailed route ran on 7 threads. The finish and later stages read the final
tile views of ``tile-route-3``. A clean ``make signoff`` reads the final views
throughout.

Placement
---------

The global placer drew 539 cells over the tiles and into the channels
(``band snap: 279 cells into the south band, 260 into the north band``). A
first try with hard channel blockages stopped legalization on 452 cells that
lay over 27 um from a legal row, and with a larger reach on the channels'
own taps and endcaps, which stand under the blockages (DPL-0033); the
blockages are soft again and the snap does the work. The own floorplan check
on the global route reads every one of the 22,556 logic cells in a band.

Clock tree
----------

::

  clock balance after the builder, slow: tile port registers 547.0 ps, top port registers 474.3 to 525.7 ps (586), taps 490/520/511/483/477/489/508/477
  clock balance balanced, slow: tile port registers 547.0 ps, top port registers 526.4 to 566.1 ps (586), taps 541/546/536/534/554/540/559/554
  clock balance balanced, fast: tile port registers 310.5 ps, top port registers 284.2 to 307.7 ps (586), taps 294/296/292/289/302/295/304/301

Sixteen delay buffers went ahead of the eight taps. On the placement's
estimate the top's 586 port registers spread 39.7 ps at SS and 23.5 ps at FF,
against 62.5 ps; the eco5 database of ``cluster-route-8`` read 63.8 ps and
68.2 ps after sign-off's extraction. The tree stage's hold repair added 2,337
cells, global routing's 174 (3,491 over every stage of ``cluster-route-8``).

Global route
------------

The global route needed 19 extra rounds to clear its overflow with the new
margins (9 minutes), and then read -1,007.9 ps of setup on wires that the
placement's estimate had seen short. Design repair buffered 359 nets (838
buffers, 12 minutes), and setup and hold repair followed::

  worst slack max -48.6
  worst slack min -5.6
  tns max -107.2

after the incremental route had followed the repairs (setup +5.8 ps and one
hold endpoint at -0.6 ps in the repair's own last reading). The worst setup
paths run from MBIST into bank 1's write data through chains of 150 um wire
buffers of 60 to 80 ps each. The route was started from there.

Cells after synthesis
---------------------

``make report-cells-cluster`` on the global route (before the detailed
route and the ECO stage), against the eco5 database of ``cluster-route-8``
(``correlation-1``)::

  cell_classes katla_cluster: 25009 synthesized, 30546 logic cells, 12966 physical only, 0 unclassified

.. list-table::
   :header-rows: 1

   * - class
     - eco5 (cells, um2)
     - this run, global route (cells, um2)
   * - clock tree
     - 1,347, 213.4
     - 1,261, 194.5 (47 of the designed distribution)
   * - design and timing repair
     - 3,919, 401.0
     - 4,316, 576.9 (968 long-wire buffers, 296.1 um2)
   * - hold repair
     - 3,491, 356.0
     - 2,511, 251.2
   * - logic cells
     - 31,215, 4,385.0
     - 30,546, 4,438.5

Hold cells fell by 980 with the tiles' pin uncertainty at 20 ps and the sharp
edge at their pins. Repair grew: the logic now kept in the bands drives the
tiles' edge pins across the channels, and design repair puts a buffer on
every wire over 150 um (968 of them, mostly BUFx12f and BUFx16f). Whether a
longer limit would serve was not tried.

Detailed route
--------------

The first detailed route ran on 7 threads (the route of ``cluster-route-5``
on 14):

.. list-table::
   :header-rows: 1

   * - round
     - markers, ``cluster-route-5`` (14 threads)
     - minutes
     - markers, this run (7 threads)
     - minutes
   * - 0
     - 11,099
     - 21.1
     - 11,454
     - 48.1
   * - 1
     - 1,292
     - 27.7
     - 1,273
     - 53.5
   * - 2
     - 644
     - 10.8
     - 870
     - 19.5
   * - 3
     - 28
     - 7.4
     - 157
     - 11.5

The first round's CPU time was 4.4 h then and 5.3 h now, so the margins of
50% on M2 and 35% on M3 did not shorten the cluster's route as those of the
tile did: M2's eolKeepOut and recheck markers in the bands (4,557 of 11,454)
are about as many as before (4,920). After the fourth round 117 of the 157
markers are RECTONLY on M4 and M5. The only nets with a wider rule of their own
are the spine's and the bands', whose rule gave them double width, 48 nm,
which the kit's width tables do not allow (24 nm or 120 nm on M4 and M5);
which nets carry the markers was not read, since the route writes its report
at its end. The rule is now double spacing at the minimum width
(``clock_tree.tcl``). The route was stopped in its fifth round (118
markers) and started again from the same global route, with the 16 nets of
the old rule moved to a rule of double spacing at the minimum width, on 14
threads. Its first round took 27.6 minutes (5.1 h of CPU, beside a CI dry
run for part of it) and left 11,051 markers, none of them RECTONLY::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    101      0    310      0     84      0     27      0
  EOL                  0    350      0     67      0    104      0     13      0      8      0      1
  Metal Spacing       54    169      0    443      0    205      0     66      0     25      0     14
  Recheck              8   2303      0   1454      0    563      0    117      0     27      0      1
  Short                0    600     14    199     11    191     38    290     11    185      4     25
  eolKeepOut           0   2238      0    184      0    422      0    100      0     22      0      3

Its second round took 35.2 minutes and left 1,022 markers (1,273 in the
first route's second round). That route had not finished when this record
was written.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis (Yosys)
     - 1.2
   * - floorplan, macros, grid
     - 1.8
   * - placement (global, band snap and stitch, repair, legalization)
     - 7.0
   * - clock tree, balance and repair
     - 4.0
   * - global route (pin access 3.9, route 9.2, design repair 11.9, setup
       and hold 3.0)
     - 29.8
   * - detailed route, rounds 0 to 3 (7 threads)
     - 132.6

What was not run
----------------

Neither detailed route finished, so the fill, the final report, the ECO
stage, the views, the sign-off and the own checks of the cluster were not run
on this flow's database. The tile's side (``tile-route-3``, ``tile-signoff-7``,
``own-checks-7``) is complete.
