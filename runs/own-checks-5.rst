Own checks on the cluster's eco3 database
=========================================

The project's own checks ran on the cluster's eco3 database of
``cluster-route-7`` with the tile's ECO database of ``tile-signoff-6``
(``build/own_cluster_r4``), beside the cluster's sign-off
``cluster-signoff-4``. The tile's own checks were not run again: the tile is
unchanged since ``own-checks-4``. Each step, as run::

  make check-flat-timing FLAT_WORK=build/own_cluster_r4/flat
  make check-cluster-floorplan CLUSTER_CHECK_ODB=<eco3>/6_final.odb CLUSTER_CHECK_TILE_ODB=<tile eco>/6_final.odb
  make scan-chain-def CLUSTER_CHECK_ODB=<eco3>/6_final.odb SCAN_CHAIN_DEF=build/own_cluster_r4/scan_chains.rst
  TILE_ODB=<eco3>/6_final.odb openroad -exit scripts/check_slvt.tcl
  make -f flow/cluster/Makefile check-clocks
  make check-scan SCAN_LEVEL=cluster SCAN_ODB=<eco3>/6_final.odb SCAN_TILE_ODB=<tile eco>/6_final.odb ...
  scripts/sim_reset_4state.sh cluster netlist <eco3>/6_final.v <tile eco>/6_final.v
  make check-bist

The flat timing read the layout and the SPEF that sign-off wrote for eco3 in
a first sign-off run of ``cluster-signoff-4``, which was stopped after its
parasitics, slack and LVS checks (see that record); the netlist and SPEF are
those of the same database.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, every mode at both corners (R8 in shift)
     - PASS. Setup +20.5 ps at SS (func and capture), +23.7 ps (bist); hold
       +12.5 ps at SS, +2.8 ps at FF; every chain hop met in shift (84 tile
       to tile, 12 top to tile, 12 tile to top); in capture the 96 scan_in
       latches reach 96 SI pins alone, each SE held at 0, and their hops are
       set false
   * - cluster floorplan, bands, R9, chains
     - pass, 12 chains of 3,476 to 3,486 flops (0.29%)
   * - scan chain definition
     - written, the same as ``doc/scan_chains.rst``
   * - cluster SLVT share
     - pass, 4,822 of 31,136 cells (15.5%)
   * - cluster port registers (``check-clocks``)
     - FAIL at every corner and mode: 577 port registers, 476.3 to 573.5 ps
       at the slow corner (spread 97.2 ps against 62.5 ps; 107.0 ps in
       ``own-checks-4``), 85.4 ps at the typical, 78.1 ps at the fast one
   * - cluster scan shift
     - pass, 12 chains with the stitched lengths and parities (the test-mode
       synchronizer held on)
   * - cluster four-state reset
     - pass, 31 control outputs known after reset
   * - MBIST on the netlist (R3, R4)
     - pass, clean, and with a stuck bit in macro 12 failing first at
       address 90
   * - IR at 1.25 times the sweep power (R7)
     - pass, 1.25 x (0.095% + 0.793%) = 1.110% against 3.0%
       (``scripts/check_ir_margin.py`` on the sign-off reports of
       ``tile-signoff-6`` and ``cluster-signoff-4``)

Flat timing
-----------

::

  flat_timing func slow: setup 20.5 TNS 0.0 ps 0 violating, hold 12.5 TNS 0.0 ps 0 violating, 0 unconstrained (12 more bounded by a maximum delay only) (estimate: typical-only SRAM view)
  flat_timing func fast: setup 319.3 TNS 0.0 ps 0 violating, hold 2.8 TNS 0.0 ps 0 violating, 0 unconstrained (12 more bounded by a maximum delay only) (estimate: typical-only SRAM view)
  flat_timing shift slow: hops tile to tile 84 paths, setup 0.0 hold 5084.7 ps
  flat_timing shift slow: hops top to tile 12 paths, setup 4548.0 hold 198.1 ps
  flat_timing shift slow: hops tile to top 12 paths, setup 4579.0 hold 5119.9 ps
  flat_timing shift fast: hops top to tile 12 paths, setup 4737.7 hold 96.5 ps
  flat_timing capture slow: 96 scan_in lockup latches reach 96 SI pins alone, each SE held at 0; hops into them set false
  flat_timing capture slow: setup 20.5 TNS 0.0 ps 0 violating, hold 12.5 TNS 0.0 ps 0 violating, ...
  flat_timing bist slow: setup 23.7 TNS 0.0 ps 0 violating, hold 12.5 TNS 0.0 ps 0 violating, ...
  flat_timing: PASS

Against ``own-checks-4``: hold at FF into tile 4's halo receivers went from
-20.7 ps (359 endpoints) to met, and hold at SS inside tiles 4 and 6 from
-3.8 ps to met. Both followed the tiles' clock pins: the slow edge at tile
4 and 6 (428 and 401 ps) ended inside the tile in flat timing and at the pin
in the views, which take a sharp edge; with a buffer at each pin the two
readings agree (design review P8). The capture-mode hops (-198.5 ps) are set
false by the check after the trace above (design review P5).

The check's bad inputs were run on the new check (``make test-flat-timing
FLAT_WORK=build/flat_try2``, on the sign-off folders of
``cluster-signoff-3``): an unlinked tile netlist, and capture with scan_en
left free, which stops with ``scan hop in capture:
g_tile[0].u_tile/u_halo_south/g_half[19].half[7]$_DFF_P_/SI is behind
g_tile[0].u_tile/scan_in_lockup_0, and its SE is not held at 0`` and
``flat_timing capture slow: FAIL``. Then ``make test-own-checks`` (15 min)
ran every own check's bad inputs on the eco3 database and ended with exit 0:
each check failed on its bad input with the expected line (the tile's
floorplan, routing, supply, SLVT and port-register cases, the four-state
reset and scan shift cases, every cluster floorplan, scan and lockup case,
the flat timing check on an unlinked tile netlist, the BIST netlist check
with a wrong first failing address and with a fault that it must not pass,
and the IR margin check over its limit and with the drop not run).
