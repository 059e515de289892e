Tile sign-off on the third route
================================

``signoff run signoff/tile.toml -j 4 --record`` on the final database of
``tile-route-3`` (the ECO stage kept the routed database), beside the
cluster's detailed route on 7 threads, took 17 minutes::

  SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup reads 0.0 ps in every mode and corner, which is ``scan_in[6]`` reaching
its open lockup latch: the latch borrows 175 ps from the chain's first flop.
The worst path from a flop to a flop, read by ``make report-reg2reg-tile`` on
the same database with sign-off's SS parasitics, func mode::

  report_reg2reg katla_tile: setup flop to flop 87.7 ps, g_row[0].g_column[0].u_pe/second_phase_q$_DFF_P_/QN to g_row[0].g_column[0].u_pe/u_add/total_q[26]$_DFF_P_/D
  report_reg2reg katla_tile: setup into a latch 0.0 ps, scan_in[6] to scan_in_lockup_6/D
  report_reg2reg katla_tile: setup from a latch 449.9 ps, scan_in_lockup_11/Q to u_halo_north/g_half[1].half[5]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile-signoff-6``
     - this run
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
   * - setup, every mode and corner (latch borrowing)
     - 0.0 ps
     - 0.0 ps
   * - setup, flop to flop, func, SS
     - +96.3 ps
     - +87.7 ps
   * - hold, FF / TT / SS
     - +5.7 / - / +11.5 ps
     - +8.8 / +16.4 / +26.9 ps
   * - cell area, utilization
     - 4,002.9 um2, 62.7%
     - 4,078.3 um2, 63.8%
   * - clock skew, port skew, clock-pin slew
     - 34.8, 21.0, 18.6 ps
     - 38.9, 22.8, 18.9 ps
   * - clock arrival at the registers, SS / FF
     - -
     - 214.6 / 121.6 ps
   * - power at the sweep
     - 9.79 mW
     - 9.79 mW
   * - static drop
     - 0.095%
     - 0.172% (limit 0.3%)
   * - router markers, DRC
     - 0, pass
     - 0, pass

The static drop rose from 0.095% to 0.172% with half the M5 straps
(``tile-route-3``), within the tile's 0.3%. Hold at FF is +8.8 ps without a
later stage, above the +5 ps asked of the routed database. The cluster's own
IR margin check, which adds both levels' drops at 1.25 times the power, is
run on the closure run's cluster.
