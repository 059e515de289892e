make signoff from a clean checkout, fourth run
==============================================

``make signoff`` in a fresh clone of commit ``3f94d8c`` beside the working
checkout, with ``build/`` linked to an empty cache folder, on the 15-core
machine, started at 01:13 (flows on 14 threads, sign-off with ``--record``).
Since ``make-signoff-3`` the run has the clock nets' names of ``153b2d7``
(routed for the first time), the 120 ps slew limit on the views' data inputs
(``view-limit-1``), the scan chain files of that trial, and the checks that
read sign-off's outputs side by side. Nothing else ran beside it but
single-thread readings at low priority.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - exit
     - minutes
   * - ``cluster-synth`` (beside the tile's flow)
     - 0
     - 1.0
   * - ``tile-flow``: synthesis to GDS, ECO stage, views
     - 0
     - 68.9
   * - ``signoff-tile`` (``-j 4``, beside the cluster's flow)
     - 0
     - 21.5
   * - ``cluster-flow``: floorplan to GDS, ECO stage, views
     - 0
     - 179.5
   * - ``signoff-cluster`` (``-j 12``)
     - 1 (SIGNOFF FAIL: slack, electrical)
     - 37.1
   * - own checks beside it (``signoff-checks``, one thread each)
     - 0
     - 37.7
   * - ``flat-timing`` (four sessions at a time), beside the next two
     - 2 (FAIL, SS in func, capture and bist)
     - 12.7 (23.6 in ``make-signoff-3``)
   * - ``ir-margin``, ``tile-reg2reg``, ``handoff``
     - 0, 0, 0
     - 0.0, 0.8, 2.8
   * - ``bad-inputs``
     - 0
     - 17.3 (18.9 in ``make-signoff-3``, one after another)

The tile
--------

The same database as ``tile-route-3`` and the three runs before; the ECO stage
found nothing to change. Its views now carry ``max_transition`` 120 ps on each
of 134 data inputs, and are the files of the trial to the byte. Tile sign-off::

  SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with the figures of ``make-signoff-3`` (hold 8.758 ps, cell area 4,078.3
um2, power 9.7875 mW).

The cluster's stages
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - floorplan (``2_1`` to ``2_4``)
     - 1.6
     - -
   * - placement (``3_1`` to ``3_5``)
     - 6.7
     - 431 buffers in the placement repair (271 before); the chains stitched as
       in the trial, so the committed chain files match
   * - clock tree (``4_1_cts``)
     - 4.5
     - 2,270 hold buffers (1,701 before; most of the change is the clock nets'
       names, ``153b2d7``)
   * - global route and its two repair rounds (``5_1_grt``)
     - 23.4
     - round 1: 398 slew violations, 377 long wires, 774 buffers, 105 hold
       buffers; round 2: 30 buffers, 4 hold buffers; setup +25.5 ps at SS,
       hold +15.0 ps at FF on the estimate, no overflow (as in the trial)
   * - detailed route (``5_2_route``, 14 threads)
     - 65.7
     - 0 markers after 7 rounds (9,539, 963, 499, 10, 5, 5, 0); 83.4 min and
       10 rounds in ``make-signoff-3``
   * - fill, final report, GDS
     - 7.0
     - -
   * - ECO stage (``6_eco``): repairs, then its detailed route
     - 57.3
     - see below; detailed route 52.8 min, markers 461, 271, 271, 4, 0
   * - ECO variant's final report and GDS, views
     - about 12
     - ``views: max_transition 120 ps on 291 input pins`` of the cluster's
       views

The ECO stage
-------------

On the routed wires, now with the designed clock nets' nodes in the flow's
SPEF, the stage read setup **-14.2 ps** at SS (46 endpoints, worst
``u_cfg/beat_q[61]``) and hold +6.6 ps at FF, so no hold cell was needed.
Design repair at 5% under the limits found 8 slew violations and put 8
buffers on 8 nets; setup repair swapped the pins of one cell and the
threshold voltage of another (+35.5 ps on its reading, with the new nets on
no wires). It touched 13 nets and routed 35 again; the router redrew the
whole die (52.8 min).

Cluster sign-off
----------------

``signoff run signoff/cluster.toml -j 12 --record`` on the ECO variant's
final database, 37.1 min::

  SIGNOFF FAIL cluster (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``cluster-signoff-5`` (eco5)
     - ``make-signoff-3``
     - this run
   * - setup, worst mode at SS
     - +33.5 ps
     - +25.8 ps
     - **-10.5 ps** in func, capture and bist (2 endpoints, 12.0 ps in all):
       ``u_cfg/tile_q[2]`` to ``u_cfg/beat_q[61]``; +843.6 ps in shift
   * - hold, worst mode at FF
     - +8.6 ps
     - +9.8 ps
     - +6.7 ps in every mode (``g_tile[5].u_tile/out_data[63]`` to
       ``g_bank[5].u_bank/write_data_q[63]``); +20.8 ps at TT, +34.1 ps at SS
   * - electrical
     - pass
     - pass
     - **fail** on slew: 2 tile inputs over the views' new 120 ps limit,
       ``g_tile[7].u_tile/ctl_pair[2]`` 127.3 ps at SS (122.7 at TT, 120.5 at
       FF) and ``g_tile[4].u_tile/ctl_pair[1]`` 121.4 ps at SS; capacitance
       passes (worst ``g_bank[0].u_bank/_2103_/Y`` 16.5 fF against 23.0 fF)
   * - port skew (func), clock-pin slew
     - 44.2 to 49.7 ps; 52.5 ps
     - 15.6, 11.4, 10.2 ps; 32.9 ps
     - 17.3 ps at SS, 13.2 ps at TT, 11.0 ps at FF against 62.5 ps (44.8 ps
       in shift against 500 ps); 39.4 ps at TT against 60 ps
   * - cell area, wire length
     - 4,393.1 um2, 538,037 um
     - 4,452.3 um2, 535,496 um
     - 4,535.7 um2, 552,601 um
   * - power at the sweep (TT), static drop
     - 190.9 mW, 0.793%
     - 190.5 mW, 0.791%
     - 190.5 mW, 0.791% (VSS; VDD 0.532%)
   * - drc, lvs, routing
     - pass
     - pass
     - pass (no open of 33,415 signal nets)
   * - mutants
     - 28 of 30, 19 of 20
     - the same
     - the same

Both misses read the same in the flow's own SPEF of the final database (the
two pins at 127.3 and 121.4 ps), and the slew misses stood at the same values
on the database before the ECO stage: its design repair at 5% under the limit
(114 ps) left both nets, each driven by a long-wire buffer of the global-route
repair (``wire11895``, ``wire11894``). A session afterwards on that database
with its SPEF and the flow's SDC (one thread) shows why: OpenSTA reports both
pins over the limit (-7.3 and -1.4 ps), but ``repair_design -slew_margin 5``
warns ``EST-0027 no estimated parasitics. Using wire load models``, finds 8
slew violations and leaves both pins as they were. On a database whose wires
come from SPEF, the stage's design repair judges the nets without their
routed wires, so it cannot repair a slew that the wires make. The setup path runs from ``u_cfg/tile_q[2]`` through nine
long-wire buffers (about 700 ps) across the configuration unit to
``u_cfg/beat_q[61]``; the ECO stage's edits read +35.5 ps before its route,
and the route of the whole die gave -10.5 ps. It is the path whose cells the
ECO stage of ``make-signoff-3`` resized, so the configuration unit's
placement is the cause to look at.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - tile and cluster floorplans
     - pass (cluster: 12 chains, 3,476 to 3,486 flops)
   * - scan chain definition against ``doc/scan_chains.rst``
     - pass (the file of the trial's placed database)
   * - SLVT share
     - tile 25.8%, cluster 15.4% (4,859 of 31,531), pass
   * - port registers, clock insertion and spread (62.5 ps)
     - tile pass; cluster pass in every mode: 574 port registers, 482.9 to
       515.8 ps at SS (32.9 ps), 366.2 to 391.0 ps at TT (24.8 ps), 297.2 to
       319.2 ps at FF (22.0 ps)
   * - scan shift simulation
     - tile ``SCAN PASS``; cluster ``SCAN PASS``
   * - four-state reset simulation
     - tile pass (19 control outputs); cluster pass (31)
   * - MBIST on the cluster netlist, clean and with a fault
     - ``bist_netlist: PASS``
   * - cells added after synthesis, by class
     - cluster 25,009 synthesized to 31,531 logic cells: clock tree 1,377,
       design and timing repair 5,317 (3,497 placement repair), hold 2,379,
       none unclassified
   * - flat timing over both netlists
     - **FAIL** at SS in func, capture and bist: setup -10.5 ps on the two
       configuration-unit endpoints that sign-off names; the reset path into
       tile 0's clock gate that failed in ``make-signoff-3`` is no longer among
       the 20 worst endpoints of ``clk`` in capture (the 20th at +22.4 ps).
       Hold +2.4 ps at FF (``g_tile[5]`` to ``g_bank[5]`` write data; +5.8 ps
       before), shift passes
   * - static drop at 1.25 times the sweep power
     - pass
   * - tile flop-to-flop setup beside the latches' borrowing
     - pass
   * - bad inputs of the own checks
     - ``make test-own-checks`` exit 0: each own check failed on its bad input
   * - hand-off views
     - ``handoff: PASS``, 66 files; the manifest names ``3f94d8c+changes``
       (the clone's ``runs/signoff.csv`` had been rewritten by the record)

``make signoff`` printed ``wall time 18205 s`` and ended with exit 2.
``runs/signoff.csv`` holds this run's figures.

Where this leaves the cluster
-----------------------------

- The views' input limit did what it was for: the flat reading of the reset
  path into the tiles now agrees with the views within the 20 worst endpoints,
  and sign-off judges the tiles' inputs (606 were over 100 ps, now 2 are over
  120 ps). The placement repair added 160 buffers for it, and the global
  route's repairs 28 more than before. With the clock nets' names, which add
  about 570 hold cells at the tree stage, cell area grew 1.9% and wire 3.2%
  over ``make-signoff-3``.
- Not signed off: setup -10.5 ps at SS on the configuration unit's
  ``tile_q`` to ``beat_q`` paths, and 2 tile inputs 1% and 6% over the new
  slew limit. The ECO stage saw and repaired both kinds, but its whole-die
  route moved the setup path, and its design repair left the two nets.
- The flat hold at FF fell to +2.4 ps on the tile 5 to bank 5 write data
  (sign-off +6.7 ps on the same endpoints; +5.8 ps flat before); its cause
  was not examined. It passes, but under the +5 ps that the flow aims at.
- The run took 5 h 3 min from start to end, within 6 h; the detailed route
  is 17.7 min shorter than in ``make-signoff-3``, the global route 10.6 min
  longer.
