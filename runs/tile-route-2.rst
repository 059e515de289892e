Tile, second route
==================

The tile was run again from placement (``make -f flow/tile/Makefile final``,
8 threads) with the two fixes of ``tile-signoff-1``: ``clock_pins.tcl``
after the tree, and a ``BUFx2`` at each ``scan_out`` port in the stitch.
This time the tree builder left no clock pin open::

  clock pins: 0 reconnected
  [INFO RSZ-0032] Inserted 642 hold buffers.

The first detailed route was killed by the kernel's OOM killer after 59
minutes (11 GB), while a Verilator build of the cluster netlist for the
BIST simulation took 24 GB on the same machine; that simulation now runs in
Icarus. The route was started again from the global route and converged in
seven rounds::

  [INFO DRT-0199]   Number of violations = 10285.
  [INFO DRT-0199]   Number of violations = 1412.
  [INFO DRT-0199]   Number of violations = 989.
  [INFO DRT-0199]   Number of violations = 32.
  [INFO DRT-0199]   Number of violations = 0.

ECO
---

The ECO stage (``make -f flow/tile/Makefile eco``) read the routed tile with
its SPEF at both corners and found 24 hold endpoints inside the 6 ps margin
that the tile keeps for flat timing::

  worst slack max 35.0
  worst slack min 3.3
  eco: 21 cells added, 0 resized, 21 nets touched

Its detailed route stopped after 40 minutes, in the third round, on a pin
that the ECO had not touched::

  [ERROR DRT-1231] Pin u_halo_north/g_half\[18\].half\[3\]$_DFF_P_/D does not have access point

The ECO script now routes every signal net again from its guide when that
happens; that path has not run yet. The tile's views and sign-off are taken
from the routed database before the ECO (``FINAL=.../base``), whose hold
slack is positive at every corner.

==============================  ==========  ==========
figure                          route-1     route-2
==============================  ==========  ==========
setup, flow, slow corner        +14.9 ps    +40.0 ps
hold, flow, fast corner         +1.2 ps     +3.0 ps
hold buffers (tree)             608         642
router markers                  0           0
utilization (fillers left out)  62.6%       62.7%
==============================  ==========  ==========
