Cluster placement density, exploration
======================================

Question: the cluster's detailed route leaves about 11,000 markers after its
first round, most of them on M2 in the bands (``cluster-route-9``). Are the
bands full?

Band occupancy
--------------

Read on the global route of ``cluster-route-9`` (its ``5_1_grt.odb``, one
OpenROAD session, tiles, macros, taps, end caps and fill left out): 30,733
cells of 4,446.7 um2 in all. The two bands hold about 30,000 um2 of rows
beside their sixteen macros, so the top fills about 15% of them. In 10 by 10
um bins the cells are far from even:

.. list-table::
   :header-rows: 1

   * - cell area in the bin
     - bins
   * - 0 to 10%
     - 274
   * - 10 to 20%
     - 34
   * - 20 to 30%
     - 21
   * - 30 to 40%
     - 18
   * - 40 to 50%
     - 16
   * - 50 to 60%
     - 22
   * - 60 to 70%
     - 4

The densest bins (59 to 68%) lie in the south band between x = 150 and
290 um, where the configuration unit and the sequencer meet the bank
controllers. The placer packs to its target density of 55%
(``PLACE_DENSITY``) in the parts of the bands where the logic is connected,
and leaves the rest empty.

Placement at 0.35
-----------------

The same floorplan (``2_floorplan.odb`` of ``cluster-route-9``, the same early
tile views) was placed, clocked and globally routed by the committed scripts
with ``PLACE_DENSITY=0.35`` on the command line, on one thread, beside the
tile's detailed route of ``make-signoff-1``. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - after global route and its repair
     - ``cluster-route-9`` (0.55)
     - this run (0.35)
   * - global-route wire length
     - 678,572 um
     - 621,824 um
   * - extra rounds to clear overflow
     - 19
     - 15
   * - design repair on the global route
     - 838 buffers in 359 nets, 711 s
     - 364 buffers in 202 nets, 244 s
   * - setup slack at SS, TNS
     - -48.6 ps, -107.2 ps
     - -2.0 ps, -2.0 ps
   * - hold slack at FF
     - -5.6 ps
     - -20.8 ps (RSZ-0064 after the 30 rounds allowed)
   * - pins over the slew limit
     - 14 (up to 613.5 ps against 320)
     - 1 (322.8 ps)
   * - hold cells from the tree's repair
     - 2,337
     - 2,274

Its detailed route was started on 10 threads, beside the cluster's flow and
the tile's sign-off of ``make-signoff-1`` (a load of up to 20 on 15 cores),
and stopped at 80% of its first round, 27.7 minutes in, so that it would not
slow that run further: 5,698 markers at 80%, against 6,170 at 80% (21.7
minutes on 14 threads) in ``cluster-route-9``. About 8% fewer markers for
roughly the same CPU time: the lower density does not by itself shorten the
cluster's detailed route.

What it shows
-------------

- The bands are not full; the placer's target density packs the connected
  logic into a fifth of them. At 0.35 the global route is 8% shorter, design
  repair inserts less than half the buffers, and setup at the global route
  is nearly met (-2.0 against -48.6 ps). The slew misses behind long wires
  that the global route's repair left (613.5 ps at ``place7551/A`` in
  ``cluster-route-9``, see below) are gone but one.
- Hold at the global route is worse (-20.8 ps): the repair stopped at its
  round limit. The routed database's ECO stage repairs hold on extracted
  wires, so this is not yet a miss; it is not measured here.
- The detailed route's first round barely changes: the markers are not a
  matter of the bands' fill. Not read yet: where the M2 markers of the first
  round stand (the router writes its report only at its end).

In ``cluster-route-9`` the worst slew pins after the global route's repair
were nets from a ``BUFx16f`` or ``BUFx3`` over 130 to 190 um of wire with
35 to 44 fF (``u_cfg/wire12193`` at (111, 92) to ``u_cfg/_3844_`` at (184,
35), 522 ps; ``place7831`` at (198, 36) to ``place7830`` at (199, 201), 378
ps): wires of the 150 um repair limit that the global route's layer
assignment put on resistive layers. They were read with OpenSTA on the global
route's parasitics (``estimate_parasitics -global_routing``).

Placement at 0.35 with the final tile views
-------------------------------------------

After ``make-signoff-1``'s detailed route stalled over a macro in the south
band, the same placement density was tried on that run's floorplan, with the
final tile views and its global-route margins (M6 and M7 unreserved), on four
threads:

.. list-table::
   :header-rows: 1

   * - after global route and its repair
     - ``make-signoff-1`` (0.55)
     - this run (0.35)
   * - hold cells from the tree's repair
     - 2,322
     - 1,701
   * - top port registers at SS, on the placement's estimate
     - 529.1 to 555.7 ps
     - 529.6 to 557.2 ps
   * - global route, extra rounds, wire
     - 16.5 min, 15, 602,811 um
     - 15.0 min, 10, 598,674 um
   * - design repair, hold cells on the global route
     - 221 buffers in 131 nets, 116
     - 237 buffers in 148 nets, 61
   * - setup at SS, TNS
     - +3.2 ps, 0
     - -5.8 ps, -9.8 ps
   * - hold at FF
     - +4.1 ps
     - +14.7 ps
   * - pins over the slew limit
     - 1 (321.7 ps)
     - 2 (332.2 and 320.9 ps)
   * - cells between x = 200 and 225 um in the south band
     - 839 (116.0 um2)
     - 455 (60.8 um2)

Its detailed route was started at 07:59 on 14 threads, alone on the
machine. Its first round left 9,126 markers in 21.1 min (10,614 in 24.6 min
at 0.55 in ``make-signoff-1``), 218 of them M6 shorts (254) and two RECTONLY
on M3 (none)::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0      0    112      0    243      0     89      0     50      0
  EOL                  0      0    321      0     42      0    110      0      5      0      7      0      0
  Metal Spacing       50      0    177      0    316      0    220      0     41      0     21      0     11
  Recheck              6      0   1555      0    872      0    428      0    122      0     30      0      3
  Rect Only            0      0      0      0      2      0      0      0      0      0      0      0      0
  Short                0      1    566     22    139     15    166     30    268     13    218      6     90
  eolKeepOut           0      0   2043      0    152      0    381      0    144      0     39      0      0

Later rounds, by markers after each (minutes): 917 (29.3), 455 (8.2), 26
(7.3), 19 (5.1), 19 (5.0), 9 (8.0), 9 (0.8); at 0.55 the same rounds left
1,255, 694, 80, 63, 62 and 62, rounds 4 to 6 taking 17 to 20 minutes on one
thread. The 19 left after round 5, from the router's report of that round
(where the 9 of rounds 6 and 7 stand was not read):

- ten along the east edge of the macro ``g_bank[1].g_macro[1]`` (x =
  218.03 um, y = 33.4 to 37.7 um): six M4 spacing and three M4 end-of-line
  markers between the macro's M4 obstruction and wires of the configuration
  unit, bank 1 and ``ctl_halo_n`` that hug it, and one V4 cut spacing;
- five M6 shorts just west of that edge (x = 212.3 to 217.8 um) among the
  configuration unit's nets: the same crossing as in ``make-signoff-1``,
  much thinned;
- three at tile 4's pin ``tile_n_rx_data[13]`` at (58.68, 130.69) um: M6
  shorts with the tile and with VDD, and a V6 cut spacing, as in
  ``make-signoff-1``. The same pin failed in both placements, so its cause
  lies at the tile's pin and the cluster's supply straps beside it, not in
  the placement;
- one M2 short at (299.2, 16.1) um between ``bist_fail_address[29]`` and a
  TAP net.

Rounds 8 to 10 left 1, 1 and 0 markers (5.9, 0.8 and 0.1 min). The
detailed route ended clean after 11 rounds: 91.6 min of routing on 14
threads (15.5 h of CPU), 93.9 min for the stage, 27.1 GB at its peak. So
at 0.35 the router clears the crowding over the macro and the tile pin by
itself, slowly at the end (rounds 6 to 8 took 14.7 min for 19 markers). A
keep-out along the macros' edges and a look at tile 4's pin against the
supply straps would still shorten the last rounds; neither was tried.

Its fill and final report then ran (9.1 min for the report); on the final
database with the flow's SPEF and ``constraints/cluster/flow.sdc``, read by
OpenSTA one corner a session: setup -28.1 ps at SS (TNS -72.2 ps), hold
+12.0 ps at FF, 24 pins over the slew limit at SS (up to 443.6 ps at
``u_cfg/_4449_/A2``, on the configuration unit's long read-back wires) and
5 at FF. These are the routed database's own figures before the ECO stage,
whose job they are; the ECO stage, the views and sign-off were not run on
it. The flow's density is now 0.35 (``flow/cluster/config.mk``).
``make-signoff-1`` is the run of record.
