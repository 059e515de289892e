Own checks after the tile's test_mode gate and the cluster's two ECO stages
===========================================================================

The project's own checks ran on the tile's ECO database of
``tile-signoff-6`` (``build/own_tile_r3``) and on the cluster's ECO database
of ``cluster-route-6`` with it (``build/own_cluster_r3``), the cluster's
beside and after its sign-off ``cluster-signoff-3``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - tile floorplan and scan rules (``scripts/check_floorplan.tcl``)
     - pass, 12 chains of 385 to 386 flops
   * - tile SLVT share
     - pass, 7,247 of 27,035 cells (26.8%)
   * - tile four-state reset
     - pass, 19 control outputs known for 48 cycles after reset
   * - tile scan shift
     - pass, 12 chains with the stitched lengths and parities
   * - tile port registers (``check-clocks``)
     - pass at every corner and mode, 31.3 ps at the slow corner
   * - cluster floorplan, bands, R9, chains
     - pass, 12 chains of 3,476 to 3,486 flops (0.29%), 144 halo_n registers
       in the north band and 144 halo_s in the south band
   * - scan chain definition
     - written, the same as ``doc/scan_chains.rst``
   * - cluster SLVT share
     - pass, 4,810 of 30,734 cells (15.7%)
   * - cluster four-state reset
     - pass, 31 control outputs known after reset
   * - cluster scan shift
     - first FAIL, 12 of 12 chains wrong: the bench holds the TAP in reset,
       which leaves the test-mode synchronizer at 0, and the tiles' scan_out
       gates now take test_mode. The bench now holds the synchronizer on
       (``--hold-register u_test_mode_sync/q=1``), as sign-off's shift mode
       does by case analysis; then pass, 12 chains of 3,476 to 3,486 flops
       through all eight tile netlists
   * - MBIST on the netlist (R3, R4)
     - pass, clean, and macro 12 failing first at address 90
   * - cluster port registers (``check-clocks``)
     - FAIL at every corner and mode: 577 port registers, 475.3 to 582.3 ps
       at the slow corner (107.0 ps, against 62.5 ps), 88.2 ps at the fast
       one; sign-off's ``clocks`` check fails the same registers
   * - IR at 1.25 times the sweep power (R7)
     - pass, 1.25 x (0.095% + 0.718%) = 1.017% against 3.0%

Flat timing
-----------

``make check-flat-timing FLAT_WORK=build/own_cluster_r3/flat``, both final
netlists with the SPEF of each tile copy and the cluster's, from the two
sign-off folders::

  flat_timing func slow: setup 8.4 TNS 0.0 ps 0 violating, hold -3.8 TNS -8.1 ps 4 violating, ...
  flat_timing func fast: setup 312.8 TNS 0.0 ps 0 violating, hold -20.7 TNS -1472.3 ps 359 violating, ...
  flat_timing shift slow: setup 0.0 TNS 0.0 ps 0 violating, hold -3.8 TNS -8.1 ps 4 violating, ...
  flat_timing shift fast: hops tile to tile 84 paths, setup 0.0 hold 5011.3 ps
  flat_timing shift fast: hops top to tile 12 paths, setup 4738.2 hold 97.3 ps
  flat_timing shift fast: hops tile to top 12 paths, setup 4662.9 hold 5119.1 ps
  flat_timing capture slow: setup -198.5 TNS -2332.7 ps 36 violating, hold -3.8 TNS -8.1 ps 4 violating, ...
  flat_timing capture fast: setup -10.0 TNS -10.0 ps 1 violating, hold -20.7 TNS -1472.3 ps 359 violating, ...
  flat_timing bist slow: setup 8.4 TNS 0.0 ps 0 violating, hold -3.8 TNS -8.1 ps 4 violating, ...
  flat_timing bist fast: setup 312.8 TNS 0.0 ps 0 violating, hold -20.7 TNS -1472.3 ps 359 violating, ...
  flat_timing: FAIL

Setup in func agrees with sign-off in kind (+8.4 ps flat, +21.6 ps through
the views). Every chain hop (R8) meets setup and hold in shift at both
corners.

- Hold at FF: -20.7 ps on 359 endpoints, from the top's ``north_rx_data_q``
  into tile 4's halo receive registers, where sign-off through the tile's
  view reads +10.0 ps on the worst of them. The hold uncertainty of 40 ps at
  the tiles' clock pins in the flow SDC did not give the margin (design
  review P7); this is worse than ``own-checks-3`` (-16.5 ps, 307 endpoints).
- Hold at SS: -3.8 ps on 4 endpoints (not read further).
- Capture setup: new with the tiles' test_mode gate. In capture, test_mode
  is high, so a tile's scan_out carries its last lockup latch into the next
  tile's input latch within one 1.25 ns period; flat timing reads -198.5 ps
  at SS on 36 endpoints (tile 6 to tile 5, chain 5, the worst, through two
  ``BUFx2`` wire buffers with 173 and 193 ps of slew and four of tile 5's
  hold buffers). Sign-off through the views passes it, because the view
  makes the input latch a capture at the next falling edge. In capture the
  first flop after that latch takes D, not SI, so the value is not used; a
  false path for it needs that shown (the latch's only load an SI pin whose
  SE is scan_en), which is not done.

The check ends ``flat_timing: FAIL``.

Bad inputs
----------

``make test-own-checks`` (13 min, on the databases above) ended with exit 0:
every check failed on its bad input with the expected line, among them the
tile's floorplan, routing, supply, SLVT and port-register cases, the
four-state reset and scan shift cases on the tile, every cluster floorplan,
scan and lockup case, the flat timing check on an unlinked tile netlist and
the BIST netlist check with a wrong first failing address and with a fault
that it must not pass.
