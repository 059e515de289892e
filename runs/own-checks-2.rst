Own checks on the routed databases
==================================

The project's own checks were run on the routed tile of ``tile-signoff-3``
(``build/tile/results/asap7/tile/base``) and on the routed cluster of
``cluster-route-4`` (``build/cluster/results/asap7/cluster/base``, GDS merged
again with that tile), both before their ECO stage. The cluster database
still has the ungated ``scan_out`` port buffers, which its ECO stage replaces.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - tile floorplan and scan rules
     - ``scripts/check_floorplan.tcl`` on the tile's ``6_final.odb``
     - pass, 12 chains of 385 to 386 flops
   * - tile SLVT share
     - ``scripts/check_slvt.tcl``
     - pass, 7,246 of 27,002 cells (26.8%)
   * - tile four-state reset
     - ``scripts/sim_reset_4state.sh tile netlist``
     - pass, 19 control outputs known for 48 cycles after reset
   * - tile scan shift
     - ``make check-scan SCAN_LEVEL=tile``
     - pass, 12 chains with the stitched lengths and parities
   * - tile port registers
     - ``make -f flow/tile/Makefile check-clocks FINAL=...base``
     - pass; skew 31.1 ps slow, 20.4 typical, 15.7 fast, in every mode
   * - cluster floorplan, bands, R9, chains
     - ``make check-cluster-floorplan`` on the cluster's ``6_final.odb``
     - pass, 12 chains of 3,476 to 3,486 flops (0.29%)
   * - scan chain definition
     - ``make scan-chain-def``
     - written, now ``doc/scan_chains.rst``
   * - cluster SLVT share
     - ``scripts/check_slvt.tcl``
     - pass, 3,240 of 29,601 cells (10.9%)
   * - cluster four-state reset
     - ``scripts/sim_reset_4state.sh cluster netlist`` with the tile netlist
     - FAIL, the 12 ``scan_out`` ports unknown (ungated in this database)
   * - cluster scan shift
     - ``make check-scan SCAN_LEVEL=cluster``
     - pass, 12 chains through all eight tile netlists
   * - MBIST on the netlist (R3, R4)
     - ``make check-bist BIST_NETLIST=...base/6_final.v``
     - pass, clean run and macro 12 failing first at address 90

The MBIST fault run reads, in part::

  bist_netlist: expecting macro 12 to fail first at address 90, every other macro to pass
      12    6    0  fail at 90     fail at 90       ok
  bist_netlist: PASS

The cluster's port-register check needs the cluster's own views and SPEF,
which are written after the ECO stage; it was not run on this database.
Flat timing and the IR sum follow the cluster's sign-off and are recorded in
``cluster-signoff-1``.

Bad inputs
----------

Each check written or changed this session was run on its bad input again
and failed as it should: the tile cases of ``make -f flow/tile/Makefile
test-checks`` (a chain broken at flop 386, a pin on M4, routing up to M7, an
unconnected supply pin, an SLVT-heavy tile, a late port clock), the
four-state and scan-shift cases of ``make test-sim-checks``, flat timing on a
tile netlist with a cell no library holds (``make test-flat-timing``), and
the IR sum on the ``ir_cluster_over`` case (1.25 x 2.500% = 3.125%, FAIL).
The cluster floorplan cases and the BIST bad case were not run again. Flat
timing's new count of endpoints bounded only by a maximum delay was seen to
keep the 12 ungated ``scan_out`` ports of the base cluster as unconstrained.
