Runs
====

One row per run that decided something; each has a record of its own in this
folder. Slack is at the slow corner (setup) and the fast corner (hold), from
the flow's own reports unless the record says otherwise. A dash means that
the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - ``tile-synth-place-1``
     - tile, depth 12
     - placement
     - +5.4
     - 0
     - -10.4 (before the tree)
     - none (congestion 0.87)
     - -
     - 3,902.9
   * - ``tile-cts-1``
     - tile, depth 12
     - clock tree
     - +1.8
     - 0
     - +5.8
     - -
     - -
     - -
   * - ``tile-window-depth``
     - tile, depths 8, 12, 16
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 3,516 / 3,729 / 3,864
   * - ``tile-synth-cts-2``
     - tile, depth 8
     - clock tree
     - +27.0
     - 0
     - +6.0
     - -
     - -
     - 3,796.9 (placed)
   * - ``cluster-synth-1``
     - cluster
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``cluster-ir-floorplan``
     - cluster
     - floorplan, static drop
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``tile-route-1``
     - tile, depth 8
     - GDS
     - +14.9
     - 0
     - +1.2
     - 0
     - 0 (router)
     - 4,026.1
   * - ``tile-signoff-1``
     - tile, depth 8
     - sign-off (FAIL)
     - 0.0 (shift)
     - 0
     - +1.2
     - 0
     - 0 (DRC and LVS pass)
     - 4,000.4
   * - ``cluster-place-1``
     - cluster
     - placement
     - +56.2
     - 0
     - -9.3 (before the tree)
     - not run (congestion estimate 1.11)
     - -
     - 3,732 (top cells)
   * - ``cluster-cts-1``
     - cluster
     - clock tree
     - +78.8 (placed)
     - 0
     - met with 10 ps margin
     - -
     - -
     - 29,801 cells
   * - ``cluster-route-1``
     - cluster
     - global route
     - -
     - -
     - -
     - 854, then 0
     - -
     - -
   * - ``cluster-route-2``
     - cluster
     - global route repair (stopped)
     - -
     - -
     - -37.2 (global-route estimate)
     - 0
     - -
     - -
   * - ``tile-route-2``
     - tile, depth 8
     - GDS (ECO stopped on DRT-1231)
     - +40.0
     - 0
     - +3.0
     - 0
     - 0 (router)
     - 4,030
   * - ``tile-signoff-2``
     - tile, depth 8
     - sign-off (OPEN: rtl)
     - met (0.0 reported)
     - 0
     - +2.0
     - 0
     - 0 (DRC and LVS pass)
     - 4,003.8
   * - ``own-checks-1``
     - tile, cluster
     - own checks
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``cluster-route-3``
     - cluster
     - detailed route (stopped)
     - -
     - -
     - -
     - 0
     - 160 after 24 rounds
     - -
   * - ``cluster-route-4``
     - cluster
     - GDS
     - -585.9 (routed, no repair)
     - -
     - -
     - 0
     - 0 after 7 rounds
     - -
   * - ``tile-signoff-3``
     - tile, depth 8
     - sign-off (FAIL: electrical, exceptions)
     - met (0.0 reported)
     - 0
     - +3.4
     - 0
     - 0 (DRC and LVS pass)
     - 4,000.4
   * - ``own-checks-2``
     - tile, cluster
     - own checks on the routed databases
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``cluster-signoff-1``
     - cluster
     - sign-off (FAIL, before the ECO stage)
     - -585.7
     - -52,530
     - -194.2
     - 0
     - 0 (DRC and LVS pass)
     - 4,171.5 (top cells)
   * - ``tile-signoff-4``
     - tile, depth 8
     - ECO and sign-off (FAIL: slack, electrical)
     - met (0.0 reported)
     - 0
     - -14.2 (shift, SS)
     - 0
     - 0 (DRC and LVS pass)
     - 4,003.2
   * - ``tile-signoff-5``
     - tile, depth 8
     - ECO and sign-off (PASS)
     - met (0.0 reported)
     - 0
     - +5.0
     - 0
     - 0 (DRC and LVS pass)
     - 4,003.3
   * - ``cluster-route-5``
     - cluster, RTL at freeze
     - GDS and ECO stage
     - -16.4 (global route, after repair); -9.4 routed; +1.8 after the ECO
     - -41.7 (global route)
     - -41.4 routed; +10.0 after the ECO
     - 0
     - 0 after 7 rounds
     - -
   * - ``cluster-signoff-2``
     - cluster, RTL at freeze
     - sign-off of the ECO database (FAIL: clocks; open: slack, electrical)
     - -97.6 (func, SS); -635.1 (shift, SS)
     - -2,624 (func, SS)
     - -3.7 (FF)
     - 0
     - 0 (DRC and LVS pass)
     - 4,320.5 (top cells)
   * - ``own-checks-3``
     - cluster
     - own checks on the ECO database
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``cluster-route-6``
     - cluster, RTL at freeze
     - clock-tree ECO and timing ECO stages, GDS
     - +21.6 (func, SS, own STA before sign-off)
     - 0
     - +3.2 (func, FF, own STA)
     - 0
     - 0 after 5 rounds (each stage)
     - -
   * - ``tile-signoff-6``
     - tile, depth 8
     - ECO (scan_out gated by test_mode) and sign-off (PASS)
     - met
     - 0
     - +5.7 (FF); the first sign-off, before the scan_en delay cell, -17.3 (shift, SS)
     - 0
     - 0 (DRC and LVS pass)
     - 4,002.9
   * - ``cluster-signoff-3``
     - cluster, RTL at freeze
     - sign-off of the ECO database of ``cluster-route-6`` (FAIL: slack on a stale pending row, levels read beside the tile's run; open: clocks, electrical; the four again with the list updated: slack and levels pass, clocks and electrical open)
     - +21.6 (func, SS); +839.9 (shift, SS)
     - 0
     - +3.2 (FF)
     - 0
     - 0 (DRC and LVS pass)
     - 4,341.8 (top cells)
   * - ``own-checks-4``
     - tile and cluster
     - own checks on both ECO databases
     - flat: +8.4 (func, SS), -198.5 (capture, SS)
     - -
     - flat: -20.7 (FF, 359 endpoints)
     - -
     - -
     - -
   * - ``cluster-route-7``
     - cluster, RTL at freeze
     - ECO stages eco2 (clock moves, design repair on the SPEF), eco3 (wire9807 back, buffers at the tiles' clock pins; the final database) and eco4 (slew drivers upsized, hold cells at their loads; not signed off)
     - eco2 -13.5 (sign-off, SS); eco3 +29.4 (sign-off, SS)
     - 0
     - eco2 -6.6 (sign-off, FF); eco3 +10.0 (sign-off, FF)
     - 0
     - 0 after each stage's detailed route
     - 4,383.0 (top cells, eco3)
   * - ``cluster-signoff-4``
     - cluster, RTL at freeze
     - sign-off of the eco3 database (OPEN: clocks, electrical)
     - +29.4 (SS); +839.9 (shift, SS)
     - 0
     - +10.0 (FF)
     - 0
     - 0 (DRC and LVS pass)
     - 4,383.0 (top cells)
   * - ``own-checks-5``
     - cluster
     - own checks on the eco3 database
     - flat: +20.5 (func, SS)
     - -
     - flat: +2.8 (FF), +12.5 (SS)
     - -
     - -
     - -
   * - ``cluster-route-8``
     - cluster, RTL at freeze
     - full sign-off of eco4 (OPEN: clocks, electrical); ECO stage eco5 (SLVT clock buffers below the late branch, RVT on the earliest leaves, SLVT drivers for the last slew pins; the final database)
     - eco4 +35.5 (sign-off, SS); eco5 +28.7 (the stage's own analysis)
     - 0
     - eco4 +2.5 (sign-off, FF); eco5 +10.0 (the stage's own analysis)
     - 0
     - 0 after detailed route
     - 4,393.1 (top cells, eco5)
   * - ``cluster-signoff-5``
     - cluster, RTL at freeze
     - sign-off of the eco5 database (SIGNOFF PASS)
     - +33.5 (SS); +1,126.2 (shift, SS)
     - 0
     - +8.6 (FF)
     - 0
     - 0 (DRC and LVS pass)
     - 4,393.1 (top cells)
   * - ``own-checks-6``
     - cluster
     - own checks on the eco5 database
     - flat: +14.6 (func, SS)
     - -
     - flat: +2.8 (FF), +12.5 (SS)
     - -
     - -
     - -
   * - ``correlation-1``
     - both levels
     - cells by class after synthesis; flat timing against sign-off; the tile's flop-to-flop setup
     - tile flop to flop +96.3 (func, SS)
     - -
     - -
     - -
     - -
     - -
   * - ``cluster-clock-1``
     - cluster, placement of ``cluster-route-5``
     - clock distribution from the floorplan at the tree stage alone (spine, band taps, balance)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``tile-route-3``
     - tile, RTL at freeze
     - GDS and views, ECO stage with nothing to change; detailed route 60 min
     - +27.3
     - 0
     - +9.0
     - 0
     - 0 after detailed route
     - 4,104.0
   * - ``tile-signoff-7``
     - tile
     - sign-off of the ``tile-route-3`` database (SIGNOFF PASS)
     - 0.0 (latch borrowing); flop to flop +87.7 (func, SS)
     - 0
     - +8.8 (FF)
     - -
     - 0 (DRC and LVS pass)
     - 4,078.3
   * - ``own-checks-7``
     - tile
     - own checks on the ``tile-route-3`` database
     - flop to flop +87.7 (func, SS)
     - -
     - -
     - -
     - -
     - -
   * - ``cluster-route-9``
     - cluster, RTL at freeze
     - clock distribution from the floorplan, band snap, repair in the flow; detailed route not finished (rounds 0 to 3)
     - -48.6 (global route, after repair)
     - -107.2
     - -5.6 (global route)
     - 0
     - 157 after round 3 (117 RECTONLY from the spine's width rule)
     - -
   * - ``cluster-density-1``
     - cluster, RTL at freeze
     - exploration: placement density 0.35, first from the floorplan of ``cluster-route-9`` (route stopped in its first round), then from that of ``make-signoff-1`` with the final tile views, through detailed route and final report
     - -2.0, then -5.8 (global route, after repair); -28.1 routed, before the ECO stage
     - -2.0, then -9.8; -72.2 routed
     - -20.8, then +14.7 (global route); +12.0 routed
     - 0
     - 0 after 11 rounds, 93.9 min
     - -
   * - ``make-signoff-1``
     - tile and cluster, RTL at freeze
     - first ``make signoff`` from a clean checkout: tile to sign-off (SIGNOFF PASS, 27 checks, the figures of ``tile-signoff-7``); cluster global route failed once (overflow on one gcell row), then passed with M6 and M7 unreserved; detailed route stalled after 6 rounds
     - tile 0.0 (latch), cluster +3.2 (global route)
     - cluster 0
     - tile +8.8, cluster +4.1 (global route)
     - cluster 0 after the fix (386 before)
     - tile 0, pass; cluster 62 after round 5
     - tile 4,078.3
   * - ``cluster-eco-1``
     - cluster, RTL at freeze
     - the ECO stage on ``cluster-density-1``'s routed database: repairs found the read-back setup paths and 22 slew misses in under a minute; its detailed route redrew the whole die (62 min for the first round on six threads) and was stopped
     - -28.1 routed; +29.0 after the repairs (estimate)
     - -72.2 routed
     - +12.0 routed
     - -
     - 1,605 after the ECO's first round (stopped)
     - -
   * - ``cluster-grt-repair-1``
     - cluster, RTL at freeze
     - global-route stage with the 150 um wire limit and a 20 ps setup margin, on ``cluster-density-1``'s tree: one round, then a second run with two rounds; a third run with two rounds at a 30% slew margin
     - -10.6 (one round), +56.8 (two more rounds), +34.6 (30%)
     - -48.3, then 0, 0
     - +14.7, then +15.0, +15.0
     - 0
     - -
     - -
   * - ``make-signoff-2``
     - tile and cluster, RTL at freeze
     - second ``make signoff`` from a clean checkout: tile to SIGNOFF PASS again (unchanged figures); cluster with the wire limit and two repair rounds after global routing, routed clean in 15 rounds; stopped in the ECO stage's route (7 slew nets); sign-off by hand on the routed database: every item run passes but ``electrical`` (stopped before ``drc``)
     - cluster +43.1 (global route), +28.2 routed (flow and sign-off)
     - cluster 0
     - cluster +11.2 (global route), +11.5 routed (flow), +4.5 (sign-off)
     - 0
     - tile 0; cluster 0 after 15 rounds, 152.2 min; sign-off routing and LVS pass
     - tile 4,078.3
   * - ``correlation-2``
     - cluster, ``make-signoff-2``'s routed database
     - the flow's routed hold against sign-off's: the flow's SPEF loses the designed clock nets' nodes (nets named like their buffers, STA-1652); renamed and extracted again, the flow gives sign-off's +4.5 ps; net names fixed (``153b2d7``)
     - -
     - -
     - +32.1 on the path (flow SPEF), +4.488 (extracted again), +4.5 (sign-off)
     - -
     - -
     - -
   * - ``make-signoff-3``
     - tile and cluster, RTL at freeze
     - third ``make signoff`` from a clean checkout, run to its end: tile SIGNOFF PASS (unchanged figures); cluster routed clean in 10 rounds (83.4 min), one ECO stage (2 buffers, 2 resized; its route 59.6 min), SIGNOFF PASS, 29 checks; own checks pass but the scan chain definition file (rewritten afterwards)
     - cluster +34.6 (global route), +23.7 routed (flow), +25.8 (sign-off)
     - cluster 0
     - cluster +15.0 (global route), +9.8 (sign-off)
     - 0
     - tile 0; cluster 0 after 10 rounds and after the ECO stage; sign-off drc, lvs and routing pass
     - tile 4,078.3; cluster 4,452.3
   * - ``view-limit-1``
     - cluster on ``make-signoff-3``'s tile, views with a 120 ps input slew limit
     - the flat capture miss read three ways (tile alone +36.1, views +61.0, flat -1.0 ps on one reset path; the view's constraints are single values for a sharp edge, the pin had 164 ps); trial of the limit to global routing
     - cluster +25.5 (global route)
     - cluster 0
     - cluster +15.0 (global route)
     - 0
     - -
     - -
   * - ``make-signoff-4``
     - tile and cluster, RTL at freeze
     - fourth ``make signoff`` from a clean checkout (views with a 120 ps input slew limit, clock nets renamed): tile SIGNOFF PASS (unchanged figures); cluster routed clean in 7 rounds (65.7 min), one ECO stage (8 buffers, 2 cells; its route 52.8 min); cluster SIGNOFF FAIL on slack and electrical; own checks pass but flat timing (-10.5 ps, as sign-off)
     - cluster +25.5 (global route), -14.2 routed (flow), -10.5 (sign-off)
     - cluster -12.0 (sign-off)
     - cluster +15.0 (global route), +6.6 routed (flow), +6.7 (sign-off)
     - 0
     - tile 0; cluster 0 after 7 rounds and after the ECO stage; sign-off drc, lvs and routing pass
     - tile 4,078.3; cluster 4,535.7
   * - ``bench-defects-1``
     - cluster RTL and bench
     - five defects seen at the ports, a test for each failing before the mend (sequencer, TAP); bench 16 of 16, mutants 29 of 30
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``make-signoff-5``
     - tile and cluster, mended RTL
     - new layout of both levels: tile SIGNOFF PASS (unchanged figures); cluster detailed route stalled at bank 1's second macro (141 markers), now stopped after 8 rounds; ECO stage with macro-input buffers; cluster SIGNOFF FAIL on routing and lvs (122 markers), slack and electrical pass; own checks pass after three mended check inputs
     - cluster +57.8 (global route), +83.7 routed (ECO reading), +81.6 (sign-off)
     - 0
     - cluster +15.0 (global route), +5.4 (ECO reading), +4.8 (sign-off)
     - 0
     - tile 0; cluster 141 after 8 rounds, 122 after the ECO stage
     - tile 4,078.3; cluster 4,553.0
   * - ``make-signoff-6``
     - tile and cluster, clean rebuild of ``860ea0e``
     - the same layout and figures as ``make-signoff-5`` (tile SIGNOFF PASS, cluster OPEN on routing and lvs); the metal gap check over the whole die finds 18 spacing faults at bank 1's second macro (M5 1, M6 4, V5 12, V6 1) that sign-off's drc shows only with ``--seed 28`` (22 markers)
     - cluster +81.6 (sign-off)
     - 0
     - cluster +4.8 (sign-off)
     - 0
     - tile 0; cluster 122 after the ECO stage, 18 spacing gaps in the GDS
     - tile 4,078.3; cluster 4,553.0
