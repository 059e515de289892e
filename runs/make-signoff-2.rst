make signoff from a clean checkout, second run
==============================================

``make signoff`` with ``build/`` linked to an empty cache folder, on the
15-core machine, started at 10:44 at commit ``8b77771`` (flows on 14
threads, sign-off with ``--record``). Commit ``6a9eb30`` changed the
cluster's repair after global routing, its configuration and the ECO stage
while the tile's flow ran: ``config.mk`` was in place when the cluster's flow
started (12:42) and the hook and the ECO script before the stages that read
them (13:01 and 15:58), and the tile's files did not change, so every file that
the run read is as at ``6a9eb30``. The run was stopped at 16:03, 5 h 19 min
in, when the cluster's ECO stage had begun a detailed route over the whole die
that could not end, with the views and sign-off after it, within the session.
The cluster's sign-off then ran by hand on the routed database of the flow
before the ECO stage.

Until 12:45 a test of the ECO stage (``cluster-eco-1``) and a global-route
test ran beside the tile's flow, on six and four threads at lower priority,
so the tile's detailed route took 75.6 min where it took 44.2 min in
``make-signoff-1``: the tile's times here are long because of them.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - exit
     - minutes
   * - ``cluster-synth`` (beside the tile's flow)
     - 0
     - 1.4
   * - ``tile-flow``: synthesis to GDS, ECO stage, views
     - 0
     - 117.7
   * - ``signoff-tile`` (``-j 4``, beside the cluster's flow)
     - 0
     - 24.7
   * - ``cluster-flow``
     - stopped in the ECO stage
     - 201 (12:42 to 16:03)

The tile
--------

The same database as ``tile-route-3`` and ``make-signoff-1``: the detailed
route's markers by round were 7,635, 880, 606, 21 and 0 as before; the ECO
stage found nothing to change (``eco: 0 cells added, 0 resized or moved, 0
nets touched``). Tile sign-off::

  SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with the figures of ``tile-signoff-7`` to the last digit (hold 8.758 ps,
wire length 1.1509e+05 um, power 9.7875 mW), so ``runs/signoff.csv`` was
rewritten unchanged.

The cluster's stages
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis (``1_1`` to ``1_synth``)
     - 2.0
     - -
   * - floorplan (``2_1`` to ``2_4``)
     - 1.8
     - -
   * - placement (``3_1`` to ``3_5``, density 0.35)
     - 9.2
     - -
   * - clock tree (``4_1_cts``)
     - 4.8
     - after balancing: tile port registers 545.8 ps at SS and 308.8 ps at FF,
       the top's 586 port registers 529.6 to 557.2 ps (27.6 ps) and 287.7 to
       303.0 ps (15.3 ps); 1,701 hold cells
   * - global route and its two repair rounds (``5_1_grt``)
     - 15.7
     - round 1: 149 slew violations, 381 long wires, 563 buffers; setup -10.6 ps
       after legalization; round 2: 53 long wires, 53 buffers, 57 setup
       endpoints; at the end setup +43.1 ps at SS, TNS 0, hold +11.2 ps at FF,
       no slew or capacitance violator on the estimate, no overflow
   * - detailed route (``5_2_route``, 14 threads)
     - 152.2
     - 0 markers after 15 rounds (9,158, 895, 408, 30, 25, 25, 7, 7, 5, 5, 3,
       3, 1, 1, 0); 19.5 h of CPU, 26.8 GB at the peak
   * - fill, final report, GDS
     - 8.4
     - -
   * - ECO stage, its repairs
     - about 2
     - on the routed wires: setup +28.2 ps at SS, hold +11.5 ps at FF; design
       repair at 5% under the limits found 7 slew violations and inserted 7
       buffers; no setup or hold repair (setup met, and hold above its 5 ps);
       18 nets touched, 55 routed again
   * - ECO stage, its detailed route
     - stopped
     - begun at about 16:00 over the whole die (``cluster-eco-1``: about as
       long as the first detailed route)

The detailed route took 152 min against 94 min in ``cluster-density-1``:
the rounds from the fourth on (30 markers down to 0 in eleven rounds) ran on
a few threads around the same spot as before, M6 over the macro
``g_bank[1].g_macro[1]`` (x = 202 to 218 um, y = 29 to 38 um) among the
configuration unit's nets, and tile 4's pin ``tile_n_rx_data[13]`` against
VDD (the report of round 5).

The routed database before the ECO stage
----------------------------------------

Read with OpenSTA on the flow's SPEF at SS and ``constraints/cluster/flow.sdc``:
7 pins over the 320 ps slew limit, up to 341.4 ps (``load_slew12771/A``,
``halo_s_tx_valid[0]``'s output, and five pins of the configuration unit's
read-back), and 28 pins over 304 ps (5% under the limit), among them the tile
inputs ``g_tile[4].u_tile/test_mode`` (381.2 ps) and
``g_tile[0].u_tile/scan_in[10]`` (364.3 ps). The 7 over the limit are the ECO stage's 7
nets; on the global route's estimate at the end of its repair none was over
320 ps (the repair itself aims at 288 ps, 10% under).

Sign-off of the routed database before the ECO stage
----------------------------------------------------

The sign-off command's first reading of the routed database stopped in its
netlist checks: Yosys rejected the written netlist because the designed clock
distribution names each buffer's output net after the buffer::

  ERROR: Cannot add cell `\clk_band' because a signal with the same name was already created

(``rtl``, ``structure`` and ``crossings`` ended in ERROR; the run was stopped
after them). ``scripts/unique_net_names.tcl`` renames each net that shares
its name with an instance (45 nets, suffix ``_net``; cells, pins and wires
unchanged) into the variant ``named``, and sign-off was run on it::

  signoff run signoff/cluster.toml -D variant=named -j 12 --out build/signoff/cluster-named

It ran from 16:04 to 16:43 (``-j 12``) and was stopped before its
``drc``, ``levels``, ``faults`` and ``record`` items, to free the machine for
the ECO database below; so it gives no verdict line. Its items:

.. list-table::
   :header-rows: 1

   * - items
     - result
   * - lock, placement, size, design, structure, equiv, grid, parasitics,
       power, slack, corners, crossings, bench, coverage, macros, gatesim,
       clocks, constrained, exceptions, rtl, sdc, ir, lvs, routing, mutants
     - PASS (lvs 7 of 7, routing 6 of 6, clocks 32 of 32, slack 84 of 84)
   * - electrical
     - FAIL, 21 of 25: ``slew/{func,shift,capture,bist}/SS: 7 pins over; worst
       load_slew12771/A 0.3414 ns (at most 0.32), halo_s_tx_valid[0]$_SDFF_PN0_/QN
       0.3413 ns``
   * - rebuilt, frozen, antenna
     - not applicable
   * - drc, levels, faults, record
     - not run (stopped)

Its worst slacks over the four modes: setup +28.2 ps at SS, hold +4.5 ps at
FF (``g_tile[1].u_tile`` to ``g_bank[1].u_bank/write_data_q[27]``; the
flow's SPEF read +11.5 ps), so hold misses the +5 ps aim at FF by 0.5 ps on
sign-off's extraction. Static drop 0.53% at the cluster (VDD). The routed
cluster of the current flow is one electrical item (seven nets) from the
verdict that the other items give.

ECO database with threshold-voltage swaps (reverted)
----------------------------------------------------

To keep the wires, the ECO stage was given a first step (``d37643c``): the
driver of each pin within 5% of its slew limit takes the SLVT cell of the
same footprint. On this database it swapped 7 flops (``SDFHx1`` L to SL, one
``SDFHx2`` R to SL) in one round, after which no pin stood within 5% of its
limit; design repair then changed nothing, setup stayed +28.2 ps and hold
+11.5 ps on the flow's SPEF, and the stage kept the routed wires (16:31 to
16:42 with its final report and GDS). Sign-off on it (``-j 12 --record``,
from 16:43, with the own checks beside it) failed ``parasitics`` (30 of
32,295 loaded nets without full parasitics at each corner), ``lvs`` and
``routing`` (30 open nets, e.g. ``g_bank[0].u_bank/_0006_``, whose wire from
``macro_enable[0]``'s QN on M1 at (58.4, 40.7) um does not reach
``_1816_/A``, beside the swapped ``halo_s_tx_valid[0]``; and
``u_cfg/_0085_`` beside ``u_cfg/beat_q[104]``), while ``electrical`` passed
(25 of 25). It was stopped at 17:13 before its ``drc`` and ``record`` items,
so ``runs/signoff.csv`` was not written. The LEF macros of ``SDFHx1`` L and SL differ
only in their implant layers. Read afterwards with OpenDB, the open nets have
no wire at all in the ECO database and a wire in the ``named`` one (for
example ``u_cfg/_0085_`` on the swapped ``u_cfg/beat_q[104]``'s QN, and
``net9629`` on the swapped ``u_cfg/bus_tiles[7]``'s SE): the master swap in
the ECO session left the nets on the swapped cells' pins unrouted, and the
stage, which counts a threshold-voltage swap as keeping its wires
(``ECO_KEEP_VT_SWAPS``), wrote them so. The step is reverted (``34f5f32``),
and ``ECO_KEEP_VT_SWAPS=1``, which no level sets, now stops the stage.

The own checks ran on that ECO database beside its sign-off (``make
signoff-checks``), until stopped at 17:13:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - tile floorplan
     - pass (63.8%, aspect 1.400, 12 chains of 385 to 386 flops)
   * - cluster floorplan, bands, halo registers, chains
     - pass (chains 3,476 to 3,486 flops)
   * - scan chain definition against ``doc/scan_chains.rst``
     - FAIL: the file was written from the eco5 database; on this one chains
       2 and 3 are 3,486 flops long (3,485) and the lockup column differs for
       chains 2, 3, 6 and 7; the committed file was not rewritten
   * - SLVT share
     - tile pass; cluster 15.8% (4,818 of 30,427 cells), pass
   * - port registers, clock insertion and spread (62.5 ps)
     - tile pass; cluster **pass** at every corner and mode: 577 port
       registers, 478.3 to 507.5 ps at SS (29.2 ps), 360.0 to 383.4 ps at TT
       (23.5 ps), 291.6 to 311.8 ps at FF (20.2 ps), where the eco5 database
       read 63.8 and 68.2 ps
   * - scan shift simulation
     - tile pass; cluster ``SCAN PASS``, 12 chains with the stitched lengths
       and parities
   * - four-state reset, BIST, cells, flat timing, IR margin, reg2reg, bad
       inputs, hand-off
     - not run (stopped)

These figures are from the ECO database, whose 7 swapped flops and open nets
make it no hand-off candidate; the port-register clocks and the scan chains
do not pass through the open nets' cells except ``halo_s_tx_valid[0]``, one
of the 577 port registers.

A mistaken rebuild
------------------

At 16:43 a command meant to draw the routed cluster's picture was run with
``make -B``, which remade its prerequisites: it reran the cluster's flow from
synthesis in ``build/cluster`` and had reached the global route when it was
stopped at 17:13. It rewrote the base variant's databases from
``1_synth`` to ``4_cts`` and ``scan_chains.txt`` (the flow repeats exactly
at a fixed thread count, but this one ran on four threads); the routed and
final databases (``5_1_grt`` and later, ``named``, ``eco``) are the run's.
The cluster's sign-off of the ECO database began as that rebuild rewrote
``1_2_yosys.v``, which sign-off reads as the synthesis netlist, and the own
checks ran beside it on a loaded machine. The routed picture
``doc/images/cluster_routed.png`` was drawn before, at 16:06, from the
``named`` database.

Where this leaves the cluster
-----------------------------

- Routed clean by the flow alone, with setup +28.2 ps at SS, hold +4.5 ps at
  FF (sign-off's extraction), the port-register spread within 62.5 ps on the
  tree, the bands held, and every sign-off item that ran passing but
  ``electrical`` (7 slew pins, 341.4 ps against 320).
- Those 7 nets are what the ECO stage is for, but its buffers make the router
  redraw the whole die, longer than the rest of a session. The next run
  needs the global route's repair to leave them under the limit (on the
  global route's estimate they stood at 261 to 281 ps, 1.21 to 1.28 times
  under the routed figure), or an ECO that keeps the routed wires.
- The detailed route (152 min) and the tile's flow (78.5 to 118 min) leave
  ``make signoff`` over 6 h even without an ECO route: the M6 crowding over
  the south band's bank-1 macro is the router's slow spot.
