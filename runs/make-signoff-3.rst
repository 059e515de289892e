make signoff from a clean checkout, third run
=============================================

``make signoff`` with ``build/`` linked to an empty cache folder, on the
15-core machine, started at 17:56 at commit ``0c4820a`` (flows on 14
threads, sign-off with ``--record``). Nothing else ran beside it but
single-thread readings at low priority (``correlation-2``, and the readings
below) and one trial of the clock-tree stage on three threads from 19:29 to
19:32, while the cluster's global route ran. Commit ``153b2d7`` (the clock
nets' names) changed ``flow/cluster/clock_tree.tcl`` and
``clock_balance.tcl`` at 19:36, after the run's clock-tree stage had read
them (19:18 to 19:21); no later stage reads them, so every file that the run
read is as at ``0c4820a``.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - exit
     - minutes
   * - ``cluster-synth`` (beside the tile's flow)
     - 0
     - 1.1
   * - ``tile-flow``: synthesis to GDS, ECO stage, views
     - 0
     - 70.5
   * - ``signoff-tile`` (``-j 4``, beside the cluster's flow)
     - 0
     - 19.4
   * - ``cluster-flow``: floorplan to GDS, ECO stage, views
     - 0
     - 192.6
   * - ``signoff-cluster`` (``-j 12``)
     - 0
     - 39.8
   * - own checks beside it (``signoff-checks``, one thread each)
     - 0 but ``scan-chain-definition`` (1)
     - about 40
   * - ``flat-timing``
     - 2 (FAIL, capture at SS)
     - 23.6
   * - ``ir-margin``, ``tile-reg2reg``
     - 0
     - 1.0
   * - ``bad-inputs``, ``handoff``
     - 0, 0
     - 18.9, 3.0

The tile
--------

The same database as ``tile-route-3``, ``make-signoff-1`` and
``make-signoff-2``: detailed route 41.0 min on 14 threads alone on the
machine (44.2 and 75.6 min before), markers by round 7,635, 880, 606, 21 and
0; the ECO stage found nothing to change (``eco: setup met (worst slack
27.7) and design repair changed nothing; no setup repair``, ``eco: 0 cells
added, 0 resized or moved, 0 nets touched``). Tile sign-off, 19.4 min with
``-j 4`` beside the cluster's flow::

  SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with the figures of ``tile-signoff-7`` to the last digit (hold 8.758 ps,
wire length 1.1509e+05 um, power 9.7875 mW); ``runs/signoff.csv`` was
rewritten unchanged.

The cluster's stages
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis (beside the tile's flow)
     - 1.1
     - -
   * - floorplan (``2_1`` to ``2_4``)
     - 1.5
     - -
   * - placement (``3_1`` to ``3_5``, density 0.35)
     - 7.3
     - -
   * - clock tree (``4_1_cts``)
     - 3.7
     - the same balance as ``make-signoff-2``: tile port registers 545.8 ps
       at SS and 308.8 ps at FF, the top's 586 port registers 529.6 to 557.2
       ps and 287.7 to 303.0 ps; 1,701 hold buffers
   * - global route and its two repair rounds (``5_1_grt``, 30% under the
       slew limit)
     - 12.8
     - round 1: 274 slew violations and 381 long wires, 731 buffers, 57
       resized, 61 hold buffers; round 2: 53 buffers; at the end setup +34.6
       ps at SS, TNS 0, hold +15.0 ps at FF on the estimate, no overflow
   * - detailed route (``5_2_route``, 14 threads)
     - 83.4
     - 0 markers after 10 rounds (9,300, 926, 463, 23, 18, 18, 7, 7, 4, 0),
       where ``make-signoff-2`` took 152.2 min and 15 rounds
   * - fill, final report, GDS
     - 7.8
     - -
   * - ECO stage (``6_eco``): repairs, then its detailed route
     - 63.5
     - see below; detailed route 59.6 min, markers 458, 251, 249, 1, 0
   * - ECO variant's final report and GDS, views
     - about 10
     - -

The ECO stage
-------------

On the routed wires (the flow's SPEF) the stage read setup +23.7 ps at SS
and hold +11.7 ps at FF. Design repair at 5% under the limits found one slew
violation and put 2 buffers on its net; setup repair, which then runs with
its 25 ps margin, resized 2 cells on ``u_cfg/beat_q[97]``'s path (+26.9 ps
after); hold repair found nothing under 5 ps. It touched 9 nets and routed
30 again (the cells in a row within 1 um of a moved cell). Its edits, read from the
two variants' DEF files: the buffers ``g_bank[2].g_macro[1].u_sram/load_slew13075``
(``BUFx3``) and ``wire13076`` (``BUFx2``) on one SRAM input net, and
``u_cfg/_3418_`` (``OR3x2`` to ``OR3x4``) and ``u_cfg/load_slew12240``
(``BUFx16f`` RVT to SLVT) for setup. The stage's detailed route redrew the
whole die again: 24.9 min for the first round, 59.6 min in all.

The flow's SPEF in this run still has the clock nets named like their
buffers (the fix ``153b2d7`` came after the run's tree stage), so the
stage's and the final report's readings of the clock tree are the damaged
ones of ``correlation-2``; their slew and hold figures above are from that
reading.

Cluster sign-off
----------------

``signoff run signoff/cluster.toml -j 12 --record`` on the ECO variant's
final database, from 22:19 to 22:59, beside the own checks::

  SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``cluster-signoff-5`` (eco5, retired stages)
     - this run
   * - setup, worst mode at SS
     - +33.5 ps
     - +25.8 ps (capture; +27.7 ps in func and bist, +843.7 ps in shift)
   * - hold, worst mode at FF
     - +8.6 ps
     - +9.8 ps in every mode (``g_tile[4].u_tile`` to
       ``g_bank[4].u_bank/write_data_q[55]``); +21.9 ps at TT, +36.1 ps at SS
   * - electrical
     - pass
     - pass, 25 of 25; the worst slew slack on a limited pin 61.4 ps at SS in
       func (``u_cfg/_3850_/B``, 258.6 ps against 320 ps, 19% under; OpenSTA
       on the view's SPEF)
   * - clocks: port skew (func), clock-pin slew
     - 44.2 to 49.7 ps; 52.5 ps
     - 15.6 ps at SS, 11.4 ps at TT, 10.2 ps at FF against 62.5 ps; 32.9 ps
       at TT against 60 ps
   * - cell area, wire length
     - 4,393.1 um2, 538,037 um
     - 4,452.3 um2, 535,496 um
   * - power at the sweep (TT), static drop
     - 190.9 mW, 0.793%
     - 190.5 mW, 0.791% (VSS; VDD 0.531%)
   * - drc, lvs, routing
     - pass (drc on 225 of 1,125 windows)
     - pass (drc on 225 of 1,125 windows; lvs 7 of 7; routing 6 of
       6, no open of 32,484 signal nets)
   * - mutants, coverage
     - 28 of 30, 19 of 20; 99.8% and 98.4%
     - the same

The tile's figures against ``tile-signoff-6`` (the tile that
``cluster-signoff-5`` read): hold +5.7 to +8.8 ps, cell area 4,002.9 to
4,078.3 um2, wire length 116,015 to 115,089 um, power 9.787 mW both, static
drop 0.095% to 0.172% (the M5 straps halved since). ``runs/signoff.csv``
holds this run's figures of both levels.

The tiles' ``test_mode`` inputs are the only pins over 304 ps in the final
database (OpenSTA at SS on the view's SPEF): ``g_tile[4].u_tile/test_mode``
387.0 ps and ``g_tile[0].u_tile/test_mode`` 315.2 ps. The tile's view
gives its input pins no slew limit, so neither sign-off's ``electrical`` nor
the flow's repairs judge them; against the 320 ps of the top's own pins the
first is 21% over. This is listed as a weakness: the tiles' test-mode net is
static in every mode (held by case analysis), so its slew sets no timing,
but a limit on the view's pins would have let the repair after global
routing buffer it.

Own checks
----------

``make signoff-checks`` beside the cluster's sign-off, on the final
databases and netlists:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - tile floorplan
     - pass (63.8%, aspect 1.400, 12 chains of 385 to 386 flops)
   * - cluster floorplan, bands, halo registers, chains
     - pass (12 chains, 3,476 to 3,486 flops, 0.29%)
   * - scan chain definition against ``doc/scan_chains.rst``
     - **FAIL**: the committed file was the eco5 database's; chains 2 and 3
       are now 3,486 flops, 6 and 7 are 3,476, and the lockup column differs
       for them. Rewritten from this run's final database afterwards
       (``make scan-chain-json``; the file that the check wrote is the same
       but for nothing), commit ``29c6bf8``
   * - SLVT share
     - tile 25.8% (7,235 of 28,093), cluster 15.7% (4,811 of 30,596), pass
   * - port registers, clock insertion and spread (62.5 ps)
     - tile pass; cluster pass at every corner and mode: 577 port registers,
       477.4 to 507.1 ps at SS (29.7 ps), 359.6 to 382.9 ps at TT (23.3 ps),
       291.2 to 311.2 ps at FF (20.0 ps)
   * - scan shift simulation
     - tile ``SCAN PASS``; cluster ``SCAN PASS``, 12 chains with the
       stitched lengths and parities
   * - four-state reset simulation
     - tile pass (19 control outputs); cluster pass (31)
   * - MBIST on the cluster netlist, clean and with a fault
     - ``bist_netlist: PASS``
   * - cells added after synthesis, by class
     - tile 26,146 synthesized to 28,093 logic cells; cluster 25,009 to
       30,596: scan 4,787, clock tree 1,373 (44 designed, 536 dummy loads,
       790 tree buffers), design and timing repair 4,451 (2,825 placement
       repair, 967 long wires, 566 port buffers, 85 slew), hold 2,314, none
       unclassified

``make signoff-after``, once the cluster's sign-off had ended:

- flat timing over both netlists and every tile's SPEF (``make
  check-flat-timing``): **FAIL** in capture mode at SS, setup -1.0 ps on one
  endpoint, ``reset_stage2_n`` to the enable of
  ``g_tile[0].u_tile/g_row[0].g_column[0].u_pe/u_coefficient_gate/u_cell``
  (the path runs through two ``BUFx16f`` long-wire buffers and
  ``place9292``, then the tile's three hold buffers on its reset input,
  175 ps, and its reset fan-out). Sign-off, which times the tiles by their
  views, read +25.8 ps at worst in capture. Every other mode and corner
  passes: func setup +27.7 ps at SS, hold +5.8 ps at FF; shift hold +5.8
  ps; all hops into the tiles' scan_in latches traced before they are set
  false. The miss stays listed; its cause (the flat reading against the
  tile's view on the reset input, and why func, with the same 38 ps
  uncertainty, passes) was not examined in this session.
- static drop at 1.25 times the sweep power: 1.25 x (0.172% + 0.791%) =
  1.204% against 3.0%, pass.
- tile flop-to-flop setup beside the latches' borrowing: pass (4,625 flops,
  24 latches).
- the bad inputs of the own checks (``make test-own-checks``): exit 0, each
  own check failed on its bad input.
- hand-off views (``make handoff``): ``handoff: PASS``; the Liberty, netlist
  and SPEF of each level read back in OpenROAD at SS, TT and FF and each GDS
  in KLayout, ``doc/scan_chains.json`` equal to what the final database
  gives (the file rewritten before this step), 66 files in the manifest. The
  manifest names commit ``6b4284f``, the checkout's commit when the step ran;
  the views are from the run's databases, built from ``0c4820a``.

``make signoff`` printed ``wall time 21061 s`` (5 h 51 min) and ended with
exit 2, for the two failed steps (``scan-chain-definition``,
``flat-timing``); both verdict lines are SIGNOFF PASS.

Hold at FF on a correct reading
-------------------------------

The routed database before the ECO stage was read again with its nets
renamed (``scripts/unique_net_names.tcl`` in the session), extracted with
the platform's rules, written and read back as SPEF, with the flow's SDC
(``scan_en`` free) and the fast views: the worst hold is +3.1 ps at
``south_rx_data_q[20]/SI``, and 5 endpoints are under +5 ps, all scan
inputs (``u_seq`` words). The tile-to-bank path that read +4.5 ps in
``make-signoff-2`` reads +9.8 ps and over here (``g_bank[4]`` and
``g_bank[5]`` write data). The same reading on this run's global route
(routed again in a session, estimate of the global route) reads the
same endpoints close to the routed figures: over the 3,294 endpoints under
40 ps in both, routed minus global route is -0.8 ps at the median, -2.5 to
+1.3 ps from 5% to 95%, and -11.9 to +26.5 ps at the extremes, whereas the flow's own global
route stage reported +15.0 ps at worst; why that stage's reading misses these
scan inputs was not found in this session.

Where this leaves the cluster
-----------------------------

- Both levels signed off from one ``make signoff`` of a clean checkout: the
  tile SIGNOFF PASS (27), the cluster SIGNOFF PASS (29), with hold +9.8 ps
  at FF and setup +25.8 ps at SS in every mode on sign-off's extraction, the
  port-register spread 29.7 ps within 62.5 ps from the tree itself, every
  limited pin at least 19% under the slew limit and 30% under its
  capacitance limit (OpenSTA at SS in func on the view's SPEF: worst
  ``u_cfg/_3850_/B`` 258.6 ps against 320 ps, ``g_bank[1].u_bank/_2111_/Y``
  16.0 fF against 23.0 fF), and one ECO stage that names no instance.
- Misses of this run: the scan chain definition file (rewritten from this
  run's database afterwards), the own flat timing in capture at SS (-1.0
  ps), and the run's own exit code (2, for those two steps). The wall time was
  5 h 51 min, within the 6 h target: the cluster's sign-off ended 5 h 3 min
  after the start (22:59), the after-steps took the rest. The ECO stage's route
  of 30 nets took 59.6 min because the router redraws the whole die; its
  cause was one SRAM input net that the repair after global routing left
  within 5% of the slew limit on the flow's reading.
- The flow's SPEF of this run still lost the designed clock nets' nodes
  (``correlation-2``); the fix ``153b2d7`` is not yet routed. With it the
  ECO stage reads hold as sign-off does, and the scan inputs that read +3.1
  to +5 ps under the flow's SDC would take hold cells and another route of
  the whole die: the next run needs that margin before the detailed route.
