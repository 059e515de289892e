Cluster global route
====================

Global routing of the cluster (``make -f flow/cluster/Makefile finish``, 6
threads) first failed after 30 rounds of congestion repair, with the
platform's 25% margin on every layer::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1211751        265784           21.93%             1 /  0 / 35
  M4             1119517        224274           20.03%             2 /  0 / 168
  M6              870609        201687           23.17%             2 /  0 / 305
  M7              473872         17121            3.61%             0 /  2 / 247
  Total          6215603       1159243           18.65%             6 /  6 / 854
  [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis
---------

Every overflowed gcell lay between x = 120 and 140 um and y = 0 and 60 um:
over the west macro of bank 1 and in the channel between tiles 0 and 1. The
nets there were the configuration unit's bus (``bus_data``, ``bus_address``),
bank 0's own nets and repair buffers, and ``tile_in_data``. East-west
traffic in a band can cross a column's macros on M6 only, since the macros
block M1 to M4 and M7 is vertical. The floorplan check showed that only 63%
of bank 0's cells lay in its own column and band, so part of bank 0's loop
crossed bank 1's macro.

Per-bank placement regions (inclusive) changed nothing, placement for
placement, because the placers read a region only through a group, and a
group of every bank leaves the top's other cells no room outside the fences.

Fix
---

The layer settings are stored in the floorplan's database, so
``flow/cluster/fastroute.tcl`` is now read again before global routing
(``PRE_GLOBAL_ROUTE_TCL``), with a margin of 10% on M6 and M7 and 20% on M2
to M5. On the same clock-tree database global routing then converged in 16
rounds::

  M6             1119580        188900           16.87%             0 /  0 /  0
  M7              558346         16273            2.91%             0 /  0 /  0
  Total          6715688        991072           14.76%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 627904 um

=========================  ==========  ============  ===============
run                        rounds      overflow      wire length
=========================  ==========  ============  ===============
25% margin on all layers   30 (fail)   854           730,284 um
10% on M6, M7, 20% below   16          0             627,904 um
=========================  ==========  ============  ===============

Still open: bank 0 and bank 4 keep about a third of their cells outside
their own column.
