Own checks on the tile of tile-route-3
======================================

The project's own checks on the tile's final database of ``tile-route-3``
(the ECO stage kept the routed database), run one at a time on a single
thread each beside the cluster's detailed route:

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - floorplan, utilization, scan rules
     - ``scripts/check_floorplan.tcl``
     - pass: core 94.88 by 67.77 um, utilization 63.8%, aspect 1.400
   * - SLVT share
     - ``scripts/check_slvt.tcl``
     - pass: 7,235 of 28,093 cells, 25.8%
   * - port registers, every corner and mode
     - ``make -f flow/tile/Makefile check-clocks``
     - pass: 21.0 ps at SS, 15.1 ps at TT, 12.6 ps at FF (62.5 ps allowed)
   * - scan shift through every chain
     - ``make check-scan SCAN_LEVEL=tile``
     - pass: 12 chains of 385 to 386 flops
   * - four-state reset
     - ``scripts/sim_reset_4state.sh tile netlist``
     - pass: 19 control outputs known for 48 cycles after reset
   * - flop-to-flop setup beside the latches
     - ``make report-reg2reg-tile``
     - +87.7 ps at SS in func (``tile-signoff-7``'s parasitics)
   * - static drop at 1.25 times the power, both levels
     - ``scripts/check_ir_margin.py``
     - pass: 1.25 x (0.172% + 0.793%) = 1.206% against 3.0%, with the
       cluster's drop of ``cluster-signoff-5``
   * - the tile's bad inputs
     - ``make -f flow/tile/Makefile test-checks``
     - exit 0: every check failed on its bad input

The bad inputs failed with their expected lines, among them::

  FAIL port halo_n_rx_valid is on M4, not M5
  FAIL chain 3 breaks after 386 flops, at g_row\[1\].g_column\[0\].u_pe/u_add/sum\[0\]$_SDFF_PP0_
  FAIL 1 supply pins are not on a supply net, first place1796/VDD
  check_slvt: FAIL, above 35%
  check_port_clocks: FAIL, skew above 62.5 ps

The IR margin mixes this tile with the earlier cluster; the cluster's own
checks belong with its closure run. Flat timing, which needs both levels'
sign-off parasitics, was not run on this tile.
