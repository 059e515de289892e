Own checks on the cluster's eco5 database
=========================================

The project's own checks ran on the cluster's eco5 database of
``cluster-route-8`` with the tile's ECO database of ``tile-signoff-6``
(``build/own_cluster_r5``), beside the cluster's sign-off
``cluster-signoff-5``. The tile's own checks were not run again: the tile is
unchanged since ``own-checks-4``. Each step, as run::

  make check-cluster-floorplan CLUSTER_CHECK_ODB=<eco5>/6_final.odb CLUSTER_CHECK_TILE_ODB=<tile eco>/6_final.odb
  make scan-chain-def CLUSTER_CHECK_ODB=<eco5>/6_final.odb SCAN_CHAIN_DEF=build/own_cluster_r5/scan_chains.rst
  TILE_ODB=<eco5>/6_final.odb openroad -exit scripts/check_slvt.tcl
  make check-scan SCAN_LEVEL=cluster SCAN_ODB=<eco5>/6_final.odb SCAN_TILE_ODB=<tile eco>/6_final.odb ...
  scripts/sim_reset_4state.sh cluster netlist <eco5>/6_final.v <tile eco>/6_final.v
  make check-bist
  make -f flow/cluster/Makefile check-clocks
  make check-flat-timing FLAT_WORK=build/own_cluster_r5/flat
  python3 scripts/check_ir_margin.py
  make test-own-checks

The flat timing read the layout and SPEF of ``cluster-signoff-5``, once that
run had written them; the IR margin read its finished report.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, every mode at both corners (R8 in shift)
     - PASS. Setup +14.6 ps at SS (func and capture), +16.2 ps (bist); hold
       +12.5 ps at SS, +2.8 ps at FF; every chain hop met in shift (84 tile
       to tile, 12 top to tile, 12 tile to top); in capture the 96 scan_in
       latches reach 96 SI pins alone, each SE held at 0, and their hops are
       set false
   * - cluster floorplan, bands, R9, chains
     - pass, 12 chains of 3,476 to 3,486 flops (0.29%)
   * - scan chain definition
     - written, the same as ``doc/scan_chains.rst``
   * - cluster SLVT share
     - pass, 4,991 of 31,215 cells (16.0%; 15.5% on eco3)
   * - cluster port registers (``check-clocks``)
     - FAIL at every corner and mode: 577 port registers, 483.0 to 546.7 ps
       at the slow corner (spread 63.8 ps against 62.5 ps; 97.2 ps on eco3),
       65.0 ps at the typical, 68.2 ps at the fast one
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
   * - bad inputs (``make test-own-checks``)
     - exit 0: every own check failed on its bad input with the expected
       line, the cluster's cases on the eco5 database

Flat timing lost 5.9 ps of setup at SS against ``own-checks-5`` (+20.5 ps),
on the configuration unit's input paths (fab_tx_ready into
``u_cfg/state_q[3]``, fab_rx_valid into ``u_cfg/beat_q``), whose capture
clock now comes earlier. Sign-off reads the first of them at +33.5 ps. The
18.9 ps between the two readings (8.9 ps on eco3) was not examined.

The port-register check measures the spread between the earliest and the
latest register, where sign-off's clocks check measures each register
against the mean (44.2 ps at SS in ``cluster-signoff-5``). It stays a listed
miss.
