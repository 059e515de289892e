Cluster detailed route with the grid halo
=========================================

The cluster restarted from its floorplan with the 1 um halo around the tiles
in the grid (``cluster-route-3``) was routed to the end, resumed from its
global route (``make -f flow/cluster/Makefile finish NUM_CORES=10`` with the
tile views of ``tile-route-2`` copied aside). The router's rounds::

  [INFO DRT-0199]   Number of violations = 11329.
  [INFO DRT-0199]   Number of violations = 1513.
  [INFO DRT-0199]   Number of violations = 940.
  [INFO DRT-0199]   Number of violations = 39.
  [INFO DRT-0199]   Number of violations = 12.
  [INFO DRT-0199]   Number of violations = 12.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 14:57:26, elapsed time = 02:00:05, memory = 21573.93 (MB), peak = 24844.04 (MB)

The markers on the tiles' west and east edges, where the stalled run kept
160, did not come back. The 12 markers of rounds 5 and 6 were scattered: a
short on M6 between ``tile_n_rx_data[13]`` and tile 4 at the tile's south
edge, an end-of-line group on M2 in ``u_cfg`` and spacing against VDD beside
a word clock of ``u_seq``. Fill, the final report and the GDS merge followed;
the whole resumed run took 2 h 13 min.

.. list-table::
   :header-rows: 1

   * - round
     - stalled run (``cluster-route-3``)
     - this run
   * - 0
     - 12,664
     - 11,329
   * - 1
     - 1,641
     - 1,513
   * - 2
     - 1,163
     - 940
   * - 3
     - 169
     - 39
   * - last
     - 160 after 24 rounds
     - 0 after 7 rounds

Timing of the routed database was read in a separate OpenSTA session (slow
Liberty, the flow SDC, the routed SPEF). Setup was -585.9 ps, on 288
endpoints, all in the configuration unit's beat register fed by the banks'
read data. The worst path loses 765 ps on one wire behind a ``BUFx2``::

     1  118.4  462.3   81.7  895.1 v u_cfg/place7114/Y (BUFx2_ASAP7_75t_L)
              2279.1  765.3 1660.4 v u_cfg/_4666_/A2 (OA211x2_ASAP7_75t_R)

The two cells are 108 um apart, and 118 fF is several times the capacitance
of a direct wire of that length, so the routed net is long or runs in crowded
tracks. This run skips repair after global routing (the hold repair there
crawled in ``cluster-route-2``), so nothing buffered such nets once they were
routed. The ECO stage repairs slew and setup on the routed database, and it
is the first place where these paths are repaired. Why the router made the
net this long was not examined.
