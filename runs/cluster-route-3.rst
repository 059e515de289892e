Cluster detailed route
======================

Detailed routing of the cluster (``make -f flow/cluster/Makefile finish``,
7 threads, no repair after global routing) started from the converged
global route of ``cluster-route-1``. The first rounds::

  [INFO DRT-0199]   Number of violations = 12664.
  [INFO DRT-0199]   Number of violations = 1641.
  [INFO DRT-0199]   Number of violations = 1163.
  [INFO DRT-0199]   Number of violations = 169.
  [INFO DRT-0199]   Number of violations = 169.

  Viol/Layer          M4     M5     M6
  EOL                  6      0     15
  Metal Spacing       43     21     41
  Short                0      0     29
  eolKeepOut           0      0     14

The router's report after five rounds (``5_route_drc.rpt-5.rpt``) places
every one of the 170 markers on a tile's west or east edge (x = 12, 109,
121, 218, 230, 327, 339 and 436 um), and 101 of them involve VDD or VSS, for
example::

  violation type: Short
  	srcs: net:tile_scan_in\[19\] net:VSS
  	bbox = (120.9010, 89.0240) - (120.9040, 89.0560) on Layer M6

The tile's LEF gives its M6 supply pins from x = 1.08 to 95.958 um inside
the tile, an M6 obstruction over the whole tile, and signal pins on M6 at
the very edge (``RECT 0 43.136 0.192 43.168``). The short above lies 0.1 um
west of tile 1, between a signal wire into such a pin and a VSS strap of the
cluster's own grid in the channel. The cluster's M6 channel straps repeat
every 4.32 um from the core's origin, while the tiles stand at y = 45.888
and 127.680 um, which are not multiples of 4.32 um from it, so a channel
strap can end right beside a tile pin's track. This was read from the LEF,
the grid script and the report, not tried. The route had not finished at
the end of the session. Candidates for the next run, to be judged on this
report: channel straps that stop a few tracks short of each tile, or that
follow the tiles' own strap offset.

The route was stopped after 24 rounds at 160 markers, since it had stopped
converging (169 after round 4). The grid script now gives the tiles a halo
of 1 um, so the channel straps end 1.1 um from each tile instead of 0.1 um
(tried on the floorplan: the VSS strap west of tile 1 now ends at x =
119.28 um, in place of 120.904), and the cluster was started again from its
floorplan.

The restarted cluster (14 threads, final tile views) placed at +194.3 ps
setup, took 2,394 hold buffers after the tree and routed globally with no
overflow. Its detailed route was in its third round at the end of the
session::

  [INFO DRT-0199]   Number of violations = 11329.
  [INFO DRT-0199]   Number of violations = 1513.

against 12,664 and 1,641 in the stalled run. Whether the markers on the
tiles' edges are gone was not known yet.
