make signoff on the mended RTL, fifth run
=========================================

One new layout of both levels for the mended RTL (runs record
``bench-defects-1``), made by ``make signoff`` in a clone beside the working
checkout, with ``build/`` linked to an empty cache folder, flows on 14 threads,
sign-off with ``--record``. The tile's inputs did not change: its flow ran
first, from the empty folder at commit ``0cc8be6`` (``make -f
flow/tile/Makefile views``, 40.0 min), and ``make signoff`` then found it up to
date. The only later change among the tile's inputs is the ECO script's macro
input step, which the tile has no macro for. The cluster's steps ran at
commits ``398f070`` (synthesis to placement), ``64f97ff`` (clock tree and
global route), ``f5d36d6`` (detailed route, ECO stage, views) and
``aa2c0a4`` to ``d32e4ae`` (sign-off and the own checks); each later commit
changed only files that the earlier stages do not read. The flow was stopped
and started again twice, as told below.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - exit
     - minutes
   * - tile flow: synthesis to GDS, ECO stage, views (by hand, before ``make signoff``)
     - 0
     - 40.0 (68.9 in ``make-signoff-4``)
   * - ``cluster-synth``
     - 0
     - 0.6
   * - cluster floorplan and placement (first start)
     - 0
     - 7.5
   * - cluster clock tree (first start)
     - 2 (CTS-0056, see below)
     - 0.3
   * - cluster clock tree and global route (second start)
     - 0
     - 22
   * - cluster detailed route (second start, stopped in round 12)
     - stopped
     - 76
   * - ``signoff-tile`` (``-j 4``, beside the cluster's flow)
     - 0
     - 19.3
   * - cluster detailed route, 8 rounds (third start)
     - 0
     - 46.9
   * - fill and report of the routed database
     - 0
     - 5.8
   * - cluster ECO stage (its route 37.7 min, 9 rounds), report, GDS, views
     - 0
     - 47
   * - ``signoff-cluster`` (``-j 12``)
     - 1 (SIGNOFF FAIL: routing, lvs)
     - 28.4
   * - own checks beside it (``signoff-checks``)
     - 1 (cluster floorplan and scan chain definition, see below)
     - about 30
   * - ``flat-timing``, ``bad-inputs``, ``ir-margin``, ``tile-reg2reg``, ``handoff``
     - 0 each
     - 0 each_MIN

Wall time from the tile flow's start (17:16) to the summary: the ``make signoff`` summary reports 8,660 s (2 h 24 min) for its own part; from 17:16 to 22:07 it was 4 h 51 min. The two
restarts cost about 1 h 17 min.

The tile
--------

Tile sign-off, the same figures as ``make-signoff-3`` and ``make-signoff-4``::

  SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

hold +8.758 ps at FF, cell area 4,078.3 um2, power 9.7875 mW, 0 router
markers.

The cluster's flow
------------------

Synthesis gives 25,088 cells (25,009 before the mend): the sequencer 2,504
(2,435), the TAP 1,425 (1,412). The TAP's 158 update registers now take the
falling ``tck`` edge through an inverter.

The first start stopped at the clock tree::

  [ERROR CTS-0056] Error when finding -clk_nets in DB.

The clock-tree hook had been given that inverter's net for the builder, but
the flow's ``repair_clock_inverters``, which runs after the hook, clones the
inverter beside each register and removes the net. The hook no longer names it
(``64f97ff``); the clones are sinks of ``tck``'s tree.

Clock tree: 2,182 hold buffers (2,270 in ``make-signoff-4``). Global route:
setup +57.8 ps, hold +15.0 ps, no overflow on any layer (15.25% of the
resources used), 616,518 um.

Detailed route did not converge. The markers by round were 9,615, 1,080,
577, 185, 168, 164, 160, 152, 141, 141, 140, 135, and from round 9 on a round
took 7 to 16 minutes on about 1.6 of the 14 threads, for one or two markers
each. All of them lay over and beside bank 1's second macro
(``g_bank[1].g_macro[1]``, x 201 to 218 um, y 1 to 43 um), 110 of 152 on M6:
shorts, metal spacing and cut spacing (``Lef58CutSpacingTable`` on V4 to V6)
among the nets of bank 1's controller, the configuration unit's read-back
buffers and ``bus_data``, where 464 cells crowd the macro's pin edge
(182 of bank 1's controller, 216 repair buffers). The route was stopped in
round 12, and the flow now ends detailed routing after 8 rounds
(``DETAILED_ROUTE_END_ITERATION``) and the ECO stage's route likewise
(``f5d36d6``), so that the run ends within the session. The routed database
kept 141 markers.

ECO stage: on the routed wires setup +83.7 ps and hold +1.9 ps at the start.
Its new step buffered 36 macro inputs whose slew on the routed wires was over
114 ps: 4 tile inputs (``g_tile[7].u_tile/ctl_pair[2]`` 121.5 ps,
``g_tile[5].u_tile/in_data[20]`` 122.8 ps and two of tile 1) and 32 SRAM
inputs, which have a limit of their own and did not need it (the step takes
every macro). Hold repair added 4 cells; then hold +5.4 ps and setup +83.7 ps
on its reading. 40 cells added, 230 nets routed again (170 from the routed
database's markers). Its route: 869, 347, 358, 124, 124, 124, 123, 122, 122
markers, so the final database keeps 122 markers in the same place.

Cluster sign-off
----------------

::

  SIGNOFF FAIL cluster (not signed off): 27 passed; failed: routing, lvs; not applicable: frozen, antenna, rebuilt, faults, record
  FAIL  routing      4 of 17 items passed
          fail rules/Short/M6: 74 ... bus_data[12] and u_cfg/net14512 at 217.500 23.056 um ...
  FAIL  lvs          6 of 7 items passed
          fail shorts: 18 shorts: g_bank[1].u_bank/net13096 to u_cfg/net15293, bus_data[12] to bus_data[2] ...

Both failures are the router's markers at bank 1's second macro. Everything
else passes: setup +81.6 ps at SS in func, capture and bist (-10.5 ps in
``make-signoff-4``; +845.6 ps in shift), hold +4.8 ps at FF in every mode
(+6.7 ps before; the sign-off bar is 0, the ECO stage's aim +5 ps),
electrical 25 of 25 (the two tile inputs over 120 ps in ``make-signoff-4``
are buffered), clocks 32 of 32 (clock-pin slew 21.9 ps), IR 0.791%, drc 3 of
3, bench, coverage, mutants and gate-level simulation pass. Cells 25,064 in
sign-off's count, 31,945 placed, cell area 4,553.0 um2, power 190.45 mW,
wire 551,363 um, utilization 65.5%.

.. list-table::
   :header-rows: 1

   * - figure
     - ``make-signoff-4``
     - ``make-signoff-5``
   * - setup at SS, func
     - -10.5 ps
     - +81.6 ps
   * - hold at FF
     - +6.7 ps
     - +4.8 ps
   * - pins over a slew limit
     - 2
     - 0
   * - router markers, final database
     - 0
     - 122
   * - cell area
     - 4,535.7 um2
     - 4,553.0 um2
   * - power
     - 190.54 mW
     - 190.45 mW


Own checks
----------

Passed: tile floorplan, SLVT at both levels, port-register spread (cluster
28.7 ps at SS, 23.2 ps at TT, 20.5 ps at FF in func), scan shift at both
levels, four-state reset at both levels, MBIST on the final netlist
(``bist_netlist: PASS``, clean and with a stuck bit), tile cells, IR margin,
tile reg2reg, hand-off (exit 0), flat timing (setup +81.6 ps at SS, hold
+0.7 ps at FF in func, every mode passes; estimate on the typical-only SRAM
view), and the bad inputs (exit 0).

Failed in the run, each mended afterwards and run again on the same final
database:

- ``cluster-floorplan``: ``FAIL logic cell macro_input_buffer15368 stands
  between the bands`` (4 cells). The ECO stage's new buffers were not among
  the repeaters that the check lets stand in a channel. With them added
  (``d32e4ae``): ``check_cluster_floorplan: PASS``.
- ``scan-chain-definition``: the committed ``doc/scan_chains.rst`` was the
  earlier design's; the mended sequencer and TAP change the chains (lengths
  3,476 to 3,486). The files were regenerated from this run's final database
  (``d32e4ae``), and the hand-off's comparison then passed in the run.
- ``cluster-cells``: 36 macro input buffers unclassified. With their class
  (commit after ``d32e4ae``): 31,756 logic cells, 0 unclassified, pass.

What failed or was not checked
------------------------------

- Cluster routing and LVS: 122 router markers at bank 1's second macro
  (pending rows ``cluster:routing`` and ``cluster:lvs``). The cause lies in
  the placement there (464 cells at the macro's pin edge) and was not worked
  on in this session; the placement is unchanged in its scripts since
  ``make-signoff-4``, which routed clean, so the RTL's new netlist moved it.
- The ECO stage's macro input step buffers every macro input over 114 ps,
  so 32 SRAM inputs got a buffer that their own limit does not ask for. It
  should take the tile's pins only.
- An image command given ``-B`` by mistake at 22:07 made the cluster's base
  stages again (synthesis to global route, 22:07 to 22:32, four threads)
  beside the last checks and was stopped in its detailed route. Those files
  came out the same size as the run's; the ECO variant's final database,
  which sign-off and the checks read, was not touched.
- Hold at FF is +4.8 ps in sign-off and +0.7 ps in flat timing: both pass,
  both under the ECO stage's +5 ps aim.
- The new bench runs were not simulated at gate level outside sign-off's own
  ``gatesim`` check.
- Release 1.0 was not made.
