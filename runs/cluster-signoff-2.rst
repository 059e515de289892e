Cluster sign-off on the frozen RTL
==================================

The cluster's ECO database of ``cluster-route-5`` (RTL at freeze) was signed
off with the views and GDS of the tile's ECO database (``tile-signoff-5``)::

  signoff run signoff/cluster.toml -j 10 --record

It took 54 min, DRC the longest check (3,010 s). The verdict and the lines
of the checks that did not pass, as the command printed them (shortened at
the pending list's reasons)::

  OPEN  electrical   1 of 25 items passed, 441 s
          fail slew/func/SS: 32 pins over; worst place7571/A 0.592 ns (at most 0.32), place7573/A 0.5758 ns (at most 0.32)
          fail capacitance/func/SS: 3 pins over; worst load_slew12658/Y 33.33 fF (at most 23.04), wire12656/Y 29.32 fF (at most 23.04)
  OPEN  slack        74 of 84 items passed, 456 s
          fail setup/func/SS: -0.097572 ns (at least 0), u_cfg/tile_q[2]$_DFFE_PP_/QN to u_cfg/beat_q[42]$_DFFE_PP_/D; 45 of 12113 endpoints miss, by 2.624 ns in all
          fail hold/func/FF: -0.00365 ns (at least 0), g_tile[5].u_tile/out_data[3] to g_bank[5].u_bank/write_data_q[3]$_DFFE_PP_/D; 1 of 12085 endpoints miss, by 0.00365 ns in all
          fail setup/shift/SS: -0.63506 ns (at least 0), scan_en to g_tile[4].u_tile/scan_in[6]; 84 of 16911 endpoints miss, by 27.44 ns in all
  PASS  crossings    13 of 13 items passed, 478 s
  PASS  rtl          6 of 6 items passed, 742 s
  FAIL  clocks       19 of 32 items passed, 853 s
          fail port_skew/func/SS/clk: 0.081929 ns (at most 0.0625), u_cfg/fab_tx_data[118]$_SDFFE_PP0P_/CLK at 0.5542, mean 0.4722; 57 of 569 port registers over
          fail slew/func/TT: 167.17 ps (at most 60), u_seq/write_tag_delay[39]$_DFF_P_/CLK; 2 of 5092 pins over
  PASS  lvs          7 of 7 items passed, 990 s
  PASS  ir           2 of 2 items passed, 1240 s
  PASS  drc          3 of 3 items passed, 3010 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL cluster (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, func, capture and bist at SS
     - -97.6 ps (45 endpoints; TT +218.7 ps, FF +327.3 ps)
   * - worst setup slack, shift
     - -635.1 ps SS, -386.3 ps TT, -252.9 ps FF (scan_en to the tiles' scan inputs)
   * - worst hold slack
     - -3.7 ps at FF in every mode (1 endpoint); +23.2 ps at SS
   * - synthesized cells (sign-off's count)
     - 24,985 (22,434 logic cells, 5,092 registers)
   * - cell area of the top
     - 4,320.5 um2
   * - power at the sweep, TT
     - 190.7 mW, 178.9 mW of it in the macros' estimate
   * - static IR drop
     - VDD 0.533%, VSS 0.793% (at most 2.1%)
   * - DRC
     - 0 violations on 225 of the die's 1,125 windows
   * - clock skew, port skew, clock-pin slew
     - 122.8 ps, 92.4 ps (shift, within its 0.5 ns), 167.2 ps (TT)

Against ``cluster-signoff-1``, rtl, equiv, crossings, sdc and levels now
pass: the RTL changes and the changed configuration settled the first four,
and the tile's sign-off now says PASS. Setup at SS in the functional modes
went from -585.7 to -97.6 ps and hold from -194.2 to -3.7 ps; the slew
misses fell from 574 pins to 32.

What is left, and why:

- The read-back paths (``u_cfg/tile_q`` to ``u_cfg/beat_q``) read +1.8 ps in
  the ECO stage and -97.6 ps here. The ECO stage's setup repair ran on the
  flow's SPEF; what makes the 100 ps between the two analyses was not
  examined. A register stage in the read-back removes the path (design
  review P4).
- Shift: scan_en reaches a tile's scan input through the previous tile's
  scan_out gate. In shift mode scan_en arrives at 45% of the 10 ns period
  and the tile's input latch closes at the falling edge, so the path has
  about 0.5 ns and takes over 1.1 ns. The flow SDC had given it eight
  periods (``cluster-route-5``); that exception was wrong. A gate on the
  static test_mode removes the path (design review P5).
- Slew and capacitance: 32 pins at SS, on buffers of the read-back paths; the
  ECO stage's ``repair_design`` ran without wire parasitics (EST-0027).
- Clocks: 57 of the 569 functional port registers, in ``u_cfg``, are
  clocked up to 82 ps after the mean; ``u_seq/write_tag_delay[39]`` and one
  other pin hang on an inner net of the register tree
  (``clknet_6_58_0_clk_regs``) with a slew of 167 ps at TT. The tree needs an
  ECO of its own; ``cluster-signoff-1`` passed this check on the earlier
  tree.
- Hold: one endpoint, -3.7 ps at FF, from tile 5's ``out_data[3]``.
