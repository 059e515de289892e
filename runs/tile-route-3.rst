Tile, third route: detailed routing at its cause, repair in the flow
====================================================================

The tile was built again from synthesis with ``make -f flow/tile/Makefile
final`` and ``views`` on 8 threads, beside exploration runs of the cluster on
4 to 6 threads, with four changes to the flow:

* M5 straps at 4.32 um instead of 2.16 um (``straps.tcl``), one pair for each
  M6 pair, which halves the grid's M2-to-M5 via stacks;
* global-route margins of 55% on M2, 40% on M3, 20% on M4 and 15% on M5 and
  M6, read at global routing only (``grt_layers.tcl``), in place of about 25%
  on every layer;
* hold repaired to 12 ps after the tree and after global routing, and design
  repair with 10% margins on slew and capacitance;
* an ECO stage that repairs only what the routed database misses (hold under
  6 ps, pins within 5% of a limit) and names no instance.

Detailed routing
----------------

The detailed route of the database of ``tile-signoff-6`` began with 10,661
markers, 83% of them on M2 and M3, while the global route had left M4 at 19%,
M5 at 4% and M6 at 1% of their capacity. The M2 eolKeepOut and recheck
markers stand where the M1 pins' access, the M2 rails and the M2-to-M5 via
stacks of the grid meet. With the new margins the global route moved 30% of
M2's demand up (M2 at 64% of its reduced capacity, M4 29%, M5 6%, no
overflow), and the first round began with 28% fewer markers:

.. list-table::
   :header-rows: 1

   * - round
     - markers, before (tile-signoff-6's database)
     - minutes
     - markers, this run
     - minutes
   * - 0
     - 10,661
     - 32.2
     - 7,635
     - 17.0
   * - 1
     - 1,507
     - 45.0
     - 880
     - 22.0
   * - 2
     - 1,110
     - 35.6
     - 606
     - 13.5
   * - 3
     - 48
     - 20.2
     - 21
     - 6.8
   * - 4 and after
     - 8, 8, 0
     - 23.2
     - 0
     - 0.5
   * - whole route (elapsed, CPU)
     -
     - 156 min, 12.2 h
     -
     - 60 min, 7.6 h

The first round's markers by type and layer, this run::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
  CutSpcTbl            0      0      0      0      0     70      0     37      0
  EOL                  0      0    305      0     27      0     27      0      1
  Metal Spacing       19      0    147      0    304      0    125      0     20
  Recheck              6      0   1796      0   1171      0    271      0     20
  Short                0      1    435     16    150      5    100      3     14
  eolKeepOut           0      0   2298      0     95      0    169      0      3

M2 still holds 63% of them. The earlier run shared the machine with other
jobs, so part of the difference in minutes is load; the CPU time (12.2 h to
7.6 h) and the markers of each round are not.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 2.9
   * - floorplan, grid
     - 2.4
   * - placement
     - 7.9
   * - clock tree and its repair
     - 3.6
   * - global route and its repair
     - 6.9
   * - detailed route
     - 64.7
   * - fill, final report, GDS
     - 3.7
   * - ECO stage (nothing to change), report, GDS
     - 5
   * - views at three corners and the insertion file
     - 5

An earlier start of the ECO stage with the flow's own margins (12 ps, 10%)
found 66 hold endpoints between +8.9 and +12 ps and one slew pin, added 60
cells, stopped its route on a pin without access (DRT-1231) and began routing
every net again; it was stopped. The stage now frees only the nets within
3 um of such a pin, and its margins are the routed database's requirements.

Results
-------

The flow's final report on the routed database, which is also the final
database (the ECO stage kept it)::

  Design area 4104 um^2 64% utilization.
  worst slack max 27.3
  worst slack min 9.0
  tns max 0.0

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile-signoff-6``
     - this run
   * - setup, flow, SS
     - +40.0 ps (``tile-route-2``)
     - +27.3 ps
   * - hold, flow, FF
     - +5.7 ps (sign-off)
     - +9.0 ps
   * - hold cells after the tree and global route
     - 642 + 21 (ECO)
     - 1,686 + 28
   * - cell area, utilization
     - 4,002.9 um2, 62.7%
     - 4,104.0 um2, 64%
   * - closest pin to a slew limit
     - -
     - 9.1% under
   * - port-register insertion, SS / TT / FF
     - 228.0 / 164.8 / 129.4 ps
     - 226.6 / 163.1 / 127.6 ps
   * - port-register spread, SS
     - 34.0 ps
     - 21.0 ps

The hold margin of 12 ps more than doubled the hold cells of the tree stage
(1,686 against 642 at 6 ps) for about 100 um2. Routed hold came out 3 ps
under the margin at FF, so a margin of about 9 ps would meet the routed
+5 ps with the 6 ps that flat timing loses inside the tile no longer
guaranteed; the 12 ps stands until flat timing on this tile has been read.
The tile's sign-off on this database is in ``tile-signoff-7``.

Cells after synthesis
---------------------

``make report-cells-tile`` on the final database, against the synthesized
netlist (26,146 cells; 1,797 synthesized buffers and ties were removed)::

  cell_classes katla_tile: 26146 synthesized, 28093 logic cells, 29882 physical only, 0 unclassified

.. list-table::
   :header-rows: 1

   * - class
     - ``tile-signoff-6`` (cells, um2)
     - this run (cells, um2)
   * - synthesized, unchanged or resized
     - 19,724, 2,008.5
     - 19,724, 2,008.5
   * - scan insertion (SDFH swaps, lockup latches, scan_out cells)
     - 4,674, 1,693.1
     - 4,674, 1,693.1
   * - clock tree
     - 1,177, 183.4
     - 1,167, 181.2
   * - design and timing repair
     - 797, 69.2
     - 814, 70.2
   * - hold repair
     - 663, 48.3
     - 1,714, 125.0

Hold cells are the class that grew, by the 12 ps margin (above).
