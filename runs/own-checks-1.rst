Own checks on the second routed tile
====================================

The project's own checks were run on the tile of ``tile-route-2`` (routed,
before the ECO stage) and, where a final cluster was needed, on the
cluster's clock-tree database (``4_cts.odb``) with that tile's final
netlist. The flat timing and the checks that need the routed cluster had
not run when this record was written.

==============================================  ============================  ========
check                                           figure                        result
==============================================  ============================  ========
tile floorplan, utilization, chains             62.7%, aspect 1.400, 12       pass
                                                chains of 386 to 387 flops
tile SLVT share                                 7,233 of 27,036 cells, 26.8%  pass
tile port registers, slow / typical / fast      skew 34.8 / 25.3 / 19.8 ps    pass
                                                (insertion 216.7 to 251.5 ps
                                                slow)
tile scan shift, final netlist (Icarus)         12 chains, 548 shift cycles   pass
tile four-state reset, final netlist            12 outputs unknown            FAIL
cluster floorplan and scan, placed              widest channel 12.000 um,     pass
                                                144 halo_n registers in the
                                                north band, chains 3,483 to
                                                3,493 flops (0.29%)
MBIST, cluster netlist after the tree with      clean: 16 pass; fault: macro  pass
eight final tile netlists (Icarus)              12 fails first at 90, 15 pass
bad inputs of the tile and cluster checks       every expected line found     pass
==============================================  ============================  ========

The reset simulation fails on the final netlist for the 12 ``scan_out``
ports::

  RESET4 unknown scan_out[0] = x at 4.688 ns, cycle 0 after rst_n release
  RESET4 FAIL tile, 12 control outputs unknown after reset

In the RTL and in the synthesized netlist ``scan_out`` is tied low; after
stitching it is the last flop of each chain behind its lockup latch, which
no reset clears. The check counts ``scan_out`` among the control outputs, so
it fails. Whether the port should be held low outside test mode (a gate on
``test_mode``, which is an RTL change) or counted as test data is open, and
the miss is listed as ``tile-reset-scan-out``.

MBIST read done 5,440 ``clk`` cycles after MBIST_START in both runs, and the
146-bit status held no unknown bit::

   macro tile bank  result         expected       check
      12    6    0  fail at 90     fail at 90       ok
  bist_netlist: PASS

The fault is now one stuck bit in one word (``+sram_stuck_address`` of the
project's SRAM model), so the first failing address is that word's and not
0, which a stuck address path could not have shown.
