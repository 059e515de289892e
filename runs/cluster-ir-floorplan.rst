Cluster static drop on the floorplan
====================================

The drop was analysed on the floorplan's grid before placement, as the
design review asked (R7), with ``make -f flow/cluster/Makefile
ir-floorplan`` (``flow/cluster/ir_floorplan.tcl``). OpenROAD's
``analyze_power_grid`` ran at the typical corner (0.70 V) on
``2_floorplan.odb``, once for each rail.

Method
------

* Power: each of the 16 macros at the specification's 4 mW (64 mW), and
  each tile at 48 mW. The tile figure is the tile flow's clock-tree database
  (``4_cts.odb``) under ``report_power`` with the default activity (0.1 at
  the inputs, propagated); the top's own cells are not placed yet and are
  left out. The tile figure is a vectorless estimate and likely pessimistic,
  since it gives the tile 7 W/mm2.
* Sources: bumps at 50 um pitch in an array of 9 by 5, centred on the die,
  VDD and VSS alternating in both directions (23 VDD, 22 VSS). Each bump is a
  source over its 16 um footprint on M9 (``-vsrc``, one line of x, y, size
  and voltage per bump). The same footprints, as points on the M9 straps
  every 4 um, are written to ``build/cluster/bump_sources.toml`` for
  sign-off's ``[power]`` sources.
* Resistance: M8 and M9 have none in the platform, so they take sign-off's
  0.4 ohm a square (``set_layer_rc -resistance 0.01``); the other layers are
  the platform's.

Runs
----

==========================================  ===========  ===========  =========  =========
grid and sources                            tile power   VDD worst    VSS worst  at tiles
==========================================  ===========  ===========  =========  =========
M7 4.32 um, M8/M9 8 um pitch, 4 bump rows   31 mW        31.3%        31.5%      5.7%
M8/M9 5 um pitch, 5 bump rows               31 mW        11.7%        17.4%      1.6%
M7 2.16 um pitch as well                    48 mW        9.6%         15.4%      1.9% / 3.4%
==========================================  ===========  ===========  =========  =========

(Pitches are those of one VDD and VSS pair; straps are 0.544 um on M7 and
1.6 um on M8 and M9. The last column is the worst tile node, VDD / VSS.)

::

  Net              : VDD
  Total power      : 4.48e-01 W
  Average IR drop  : 1.17e-02 V
  Worstcase IR drop: 6.73e-02 V
  Percentage drop  : 9.61 %
  Net              : VSS
  Average IR drop  : 2.65e-02 V
  Worstcase IR drop: 1.07e-01 V
  Percentage drop  : 15.35 %

The first grid had only four bump rows, which left both bands 25 to 45 um
beyond the last row of their rail's bumps, and M8 and M9 at 20% each. A
fifth bump row and M8 and M9 at 32% each took the worst drop at the tiles
from 5.7% to 1.6%. M7 at 25% a rail, in place of 12.6%, took the tiles from
2.5% to 1.9% (VDD) and 4.1% to 3.4% (VSS) at 48 mW.

The worst nodes are the macros (63 to 108 mV) and the cells beside them.
``analyze_power_grid`` hangs a macro's whole current on one node at its
centre and joins it to the nearest cell rail on M1, so the current of a
macro, which really enters over its 56 M4 VDD stripes and 440 vias to M5,
flows through a few M1 rails: with the tiles at 0 mW the same macro nodes
still read 0.48 V on the first grid. The tiles' figures are also from one
node on their M6 pins. The macro and tile figures therefore overstate the
grid's drop, and by how much was not measured.

Open
----

The limit of 2.1% is not met by these figures: 1.9% on VDD and 3.4% on VSS
at the tiles, and 9.6% and 15.4% at the macros, all at a tile power that
rests on a vectorless estimate. The drop at placement with the top's own
cells, and with the tile power from the sweep workload, was not run. Sign-off
attaches a hardened block's power the same way unless it spreads it, which
is unchecked.
