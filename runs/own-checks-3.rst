Own checks on the cluster's ECO database
========================================

The project's own checks were run on the cluster's ECO database of
``cluster-route-5`` (``build/cluster/results/asap7/cluster/eco``, RTL at
freeze) with the tile's ECO database of ``tile-signoff-5``
(``build/tile/results/asap7/tile/eco``), beside the cluster's sign-off
``cluster-signoff-2``. The tile's own checks were not run again: its database
and scripts have not changed since ``own-checks-2``.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - cluster floorplan, bands, R9, chains
     - ``make check-cluster-floorplan`` on the cluster's ``6_final.odb``
     - pass, 12 chains of 3,476 to 3,486 flops (0.29%); 144 halo_n
       registers in the north band, 144 halo_s in the south band
   * - scan chain definition
     - ``make scan-chain-def``
     - written, now ``doc/scan_chains.rst`` (two chains changed length by
       one flop and their inversion with the new stitch)
   * - cluster SLVT share
     - ``scripts/check_slvt.tcl``
     - pass, 4,809 of 30,487 cells (15.8%)
   * - cluster four-state reset
     - ``scripts/sim_reset_4state.sh cluster netlist`` with the tile netlist
     - pass, 31 control outputs known after reset, ``scan_out`` 0
   * - cluster scan shift
     - ``make check-scan SCAN_LEVEL=cluster``
     - pass, 12 chains through all eight tile netlists with the stitched
       lengths and parities
   * - MBIST on the netlist (R3, R4)
     - ``make check-bist BIST_NETLIST=...eco/6_final.v``
     - pass, clean run and macro 12 failing first at address 90
   * - cluster port registers
     - ``make -f flow/cluster/Makefile -o finish -o eco check-clocks``
     - FAIL at every corner and mode: 577 port registers, insertion 472.0 to
       589.6 ps at the slow corner (skew 117.6 ps), 354.9 to 460.1 ps at the
       typical one (105.2 ps), 287.9 to 387.2 ps at the fast one (99.3 ps),
       against 62.5 ps; sign-off's ``clocks`` check
       fails the same registers

The IR sum, from both levels' sign-off reports::

  tile 0.095% + cluster 0.793% at the sweep power
  1.25 x 0.888% = 1.110% against 3.0%
  check_ir_margin: PASS

Flat timing
-----------

``make check-flat-timing FLAT_WORK=build/own_cluster_r2/flat`` ran after
the cluster's sign-off, on both final netlists with the SPEF of each tile
copy and the cluster's, from the two sign-off folders. Its lines in func::

  flat_timing func slow: setup -97.6 TNS -2699.5 ps 56 violating, hold 0.0 TNS 0.0 ps 0 violating, 0 unconstrained (12 more bounded by a maximum delay only) (estimate: typical-only SRAM view)
  flat_timing func fast: setup 320.1 TNS 0.0 ps 0 violating, hold -16.5 TNS -1289.2 ps 307 violating, 0 unconstrained (12 more bounded by a maximum delay only) (estimate: typical-only SRAM view)

In shift and capture::

  flat_timing shift slow: hops tile to tile 84 paths, setup 0.0 hold 5108.8 ps
  flat_timing shift slow: hops top to tile 12 paths, setup 4555.5 hold 196.3 ps
  flat_timing shift slow: hops tile to top 12 paths, setup 4566.9 hold 5111.5 ps
  flat_timing shift slow: setup 0.0 TNS 0.0 ps 0 violating, hold 0.0 TNS 0.0 ps 0 violating, 0 unconstrained (1 more bounded by a maximum delay only) (estimate: typical-only SRAM view)
  flat_timing shift slow: PASS
  flat_timing shift fast: hops tile to tile 84 paths, setup 0.0 hold 5018.9 ps
  flat_timing shift fast: hops top to tile 12 paths, setup 4742.0 hold 93.3 ps
  flat_timing shift fast: hops tile to top 12 paths, setup 4683.7 hold 5086.7 ps
  flat_timing shift fast: setup 0.0 TNS 0.0 ps 0 violating, hold -16.5 TNS -1289.2 ps 307 violating, 0 unconstrained (1 more bounded by a maximum delay only) (estimate: typical-only SRAM view)
  flat_timing capture slow: setup -97.6 TNS -2699.5 ps 56 violating, hold 0.0 TNS 0.0 ps 0 violating, 0 unconstrained (13 more bounded by a maximum delay only) (estimate: typical-only SRAM view)
  flat_timing capture fast: setup 320.1 TNS 0.0 ps 0 violating, hold -16.5 TNS -1289.2 ps 307 violating, 0 unconstrained (13 more bounded by a maximum delay only) (estimate: typical-only SRAM view)

The bist mode reads as func (setup -97.6 ps at SS, hold -16.5 ps at FF on 307
endpoints), and the check ends ``flat_timing: FAIL``.

Every chain hop (R8) meets setup and hold at both corners; the tile-to-tile
hops have no setup slack to spare (0.0 ps, the path ends at a latch that
lends time). In shift, flat timing finds no setup miss at all, where
sign-off fails scan_en through the tiles' gates by 635.1 ps: inside the
tile the path ends at the input lockup latch, which lends time, while the
tile's Liberty view makes the latch a hard capture at the falling edge.
Sign-off's verdict stands; the difference is recorded, not used.

Setup agrees with sign-off's -97.6 ps. Hold at the fast corner does not:
flat timing finds 307 endpoints under 0, worst -16.5 ps, from the top's
``north_rx_data_q`` registers (clocked at 260.6 ps) into tile 4's halo
receive registers (clocked at 355.0 ps inside the tile), where sign-off,
which reads the tile's Liberty view, finds one endpoint at -3.7 ps. The tile's
view thus reads these inputs' hold about 13 ps or more easier than the
netlist does. A likely cause, found by reading and not yet tried: the
tile's views are written from ``constraints/tile/views.sdc``, which has no
on-chip-variation derate, while every sign-off mode derates cell and net
delays by 5% either way. The tile's internal clock path to these registers
(about 100 ps at FF) then enters the view's hold constraint without its 5%
late derate, and the internal data path without its early one, which
together come to the order of the gap. A views SDC with the modes'
derates does not mend the view: the fast view written from it (an
experiment in ``build/view_derate``, not committed) has the same hold
constraints to the last digit (``halo_n_rx_data[9]`` 63.77 and 72.09 ps,
``in_data[5]`` 67.59 and 76.15 ps), since ``write_timing_model`` leaves the
derate out. What is left to try is a hold margin at the tiles' inputs in the
cluster's flow SDC, so that the ECO stage adds the difference, and flat
timing as the judge of the result.
It is a miss of this check and is listed with the cluster's slack.

Bad inputs
----------

The cluster's bad cases were run on this database
(``make test-cluster-checks`` with ``CLUSTER_CHECK_ODB`` at the ECO
database). The generator of the floorplan case stopped with a segmentation
fault on a routed database, since the net that it wires on M8 already had a
wire; it now removes that wire first (``tests/cases/cluster_bad_floorplan.tcl``).
Then every case failed as it should, with the expected lines: a 14 um
channel, a tile in MX, a macro with its pins away from its bank, a halo_n
register outside the north band, a port off its edge, a pin and a net on M8,
a configuration routing to M8; chain lengths 5.58% apart, a hop between
tiles that are not neighbours, the wrong tile order, a chain through and
ending on a synchronizer's first stage; and a tile chain with no lockup
latch.
