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

Its result is below.
