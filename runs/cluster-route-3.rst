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

So the markers come from where the cluster's wires meet the tile's edge:
the tile's M6 supply straps run to its boundary, and the cluster's M4 to M6
signal wires and channel straps stop next to them. The route had not
finished at the end of the session, so whether later rounds clear them is
not known. Candidates for the next run, to be judged on this report: a
routing keep-out of a few tracks along each tile edge on M4 to M6 at the
cluster, or the tile's M6 straps stopped short of its boundary.
