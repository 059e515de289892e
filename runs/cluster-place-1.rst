Cluster floorplan and placement, first runs
===========================================

The cluster was floorplanned and placed with the ORFS flow in
``flow/cluster`` from ``make -f flow/cluster/Makefile place``, first on 4
threads and, once the tile was placed, on 6 to 8. Global placement is timing
and routability driven at a density of 0.55 and took about 7 minutes, and
placement as a whole about 12.

Tile views
----------

The tile's abstract does not exist yet, so the tile was represented by views
written under ``build/cluster`` from the tile flow's own databases, read
only. The first runs used a LEF of the tile's floorplan (98.172 by 70.740 um)
with a Liberty that had ports alone and fixed arcs. The tile flow then shrank
its die to 97.038 by 69.930 um, and the runs from then on used a LEF and
slow, typical and fast Liberty written by ``write_timing_model`` from its
clock-tree database (``4_cts.odb``), one corner a session, with the tile's
SDC without its driving cells. The outline follows the tile::

  4 x 97.038 + 5 x 12   = 448.2  -> die 448.032 um (channels 11.970 um)
  2 x 46 + 2 x 69.930 + 12 = 243.9  -> die 243.648 um (middle channel 11.862 um)

Both rounded down to keep every channel within 12 um, with tile origins on
0.048 um in x and 0.192 um in y so that the tiles' M4, M5 and M6 pins lie on
the cluster's tracks.

Bands
-----

The bands are regions filled by ``macros.tcl`` from the instance names, with
the top-level glue joining the band of the cells it connects. As inclusive
regions they did not hold: after placement 577 of the south band's 14,933
members lay outside it, some of the sequencer's delay registers in the north
band::

  u_seq/write_tag_delay\[4\]\[7\]$_DFF_P_ 210330
  south_band INCLUSIVE 14933 members, 577 outside
  north_band INCLUSIVE 7688 members, 5 outside

Marking both regions ``EXCLUSIVE`` changed nothing, placement for placement,
because the placers read a region through a group of instances. With both
bands as groups, global placement stopped at once::

  [ERROR GPL-0301] Utilization inf % exceeds 100%.

since the glue cells that join both bands had no free area outside the two
fences. With the north band alone as a group, global placement ran, but
detailed placement then failed on 49 cells, repair buffers that join no group
(``input362``, ``u_cfg/place9409``), even after the buffers lying in the
fence were added to its group::

  bands: 1041 repair cells joined north_band
  [ERROR DPL-0036] Detailed placement failed.

The flow is back at inclusive regions, which guide the placer without
holding it, and the figures below are from that placement.

Constraints
-----------

Three faults of the constraints showed on the placed database and were
mended before these figures:

* The test-mode and BIST-active case analysis took the register by a name
  pattern, and ORFS names its tie cells after the load they serve
  (``u_test_mode_sync/q$_DFF_PN0__198``, a ``TIEHIx1``), so the pattern
  matched two cells. The constraints now take the register's Q or QN pin.
* An early sign-off refused port delays where the locked limits give no
  budget: ``rst_n`` in shift and capture, and the scan ports outside shift
  (``no [[timing.port]] gives input_ns``). Those are now bounded by
  ``set_max_delay`` with ``set_false_path -hold``, each with its reason.
* The flow's SDC timed ``scan_en`` at 45% of 1.25 ns into the tiles, which
  no mode asks for, and the flow missed by 86 ps there
  (``scan_en`` to ``g_tile[4].u_tile/scan_en``). It now gives ``scan_en`` the
  whole functional period.

Results
-------

=========================================  ==================  ==================
figure                                     stand-in tile view  tile CTS view
=========================================  ==================  ==================
die                                        452.640 x 245.376   448.032 x 243.648
placed cells (without 12,779 taps)                             26,114
cell area (taps 373 um2)                                       3,732 um2
utilization (cells, taps, macros / core)   65%                 64.7%
SLVT share of the cells                                        12.2%
setup WNS, func / capture / bist           +184 / +170 / +184  +56 / +56 / +56 ps
setup WNS, shift                           +1,023 ps           +1,014 ps
setup TNS, every mode                      0                   0
hold WNS, fast corner, before the tree     -12.4 ps            -9.3 ps
placer's routing congestion                                    1.11
=========================================  ==================  ==================

Setup is at the slow corner with placement parasitics and ideal clocks, hold
at the fast corner before the tree (``make ... place-timing``). The worst
setup path in the functional, capture and BIST modes is the configuration
unit's read-back select: ``u_cfg/tile_q[1]`` fans out through five buffers to
the eight-way selection of the banks' read-back words, which come from both
bands, into the answer register ``u_cfg/beat_q``::

  u_cfg/tile_q[1]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)        72.8
  u_cfg/place9441/Y (BUFx5_ASAP7_75t_L)    fanout 33        366.1
  u_cfg/_3379_/Y (INVx8_ASAP7_75t_SL)      fanout 17        389.9
  u_cfg/wire9832/Y (BUFx12f_ASAP7_75t_R)                    674.7
  u_cfg/_4174_/Y (OA211x2_ASAP7_75t_SL)                     984.2
  u_cfg/beat_q[74]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)        1131.6
  slack (MET)                                                56.2

The next paths end at the tiles' inputs (``g_tile[4].u_tile``, +199 ps), and
shift mode is limited by the crossing bounds (+1,014 ps).

An early sign-off (``signoff run --early``) on the placed database with these
views passed every check it judges in all four modes::

  PASS  exceptions   3 of 3 items passed
  PASS  constrained  33 of 33 items passed
          note: timed by set_max_delay alone, with no port budget: rst_n, trst_n
  PASS  sdc          39 of 39 items passed
  SIGNOFF PARTIAL cluster (not signed off): 5 passed

Open
----

Global routing was not run. The placer's estimate of the routing congestion
ended at 1.11 (top 2% of the routing tiles at 1.07), since everything over
the tiles routes on M7 alone. The clock tree, hold repair and every figure
after placement are still to come, and every tile figure rests on views that
were not written by the tile flow.
