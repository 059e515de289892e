Cluster sign-off after the two ECO stages
=========================================

The ECO database of ``cluster-route-6`` was signed off with the views and
GDS of the tile's ECO database of ``tile-signoff-6`` (the cluster's GDS and
views written again with them)::

  signoff run signoff/cluster.toml -j 14 --record

It took 45 min, beside the tile's sign-off for its first 25 min; DRC was the
longest check (2,697 s). The lines of the checks that did not pass, as the
command printed them (shortened at the pending list's reasons)::

  OPEN  electrical   1 of 25 items passed, 239 s
          fail slew/func/SS: 25 pins over; worst g_bank[5].u_bank/_3371_/A2 0.5606 ns (at most 0.32), g_bank[5].u_bank/hold12955/Y 0.5514 ns (at most 0.32)
          fail capacitance/func/SS: 1 pins over; worst g_bank[5].u_bank/hold12955/Y 23.19 fF (at most 23.04)
          fail slew/func/TT: 10 pins over; worst g_bank[5].u_bank/_3371_/A2 0.3619 ns (at most 0.32), wire12668/A 0.3618 ns (at most 0.32)
          fail capacitance/func/TT: 1 pins over; worst g_bank[5].u_bank/hold12955/Y 23.23 fF (at most 23.04)
  FAIL  slack        84 of 85 items passed, 246 s
          fail pending/*: nothing fails under the pending row cluster:slack: remove the row
  OPEN  clocks       22 of 32 items passed, 754 s
          fail port_skew/func/SS/clk: 0.073032 ns (at most 0.0625), u_cfg/more_q$_DFFE_PP_/CLK at 0.5471, mean 0.4741; 33 of 569 port registers over
          fail slew/func/TT: 76.951 ps (at most 60), g_bank[0].u_bank/ctl_cfg$_SDFF_PP0_/CLK; 1 of 5092 pins over
          fail port_skew/func/TT/clk: 0.064682 ns (at most 0.0625), u_cfg/fab_tx_data[32]$_SDFFE_PP0P_/CLK at 0.4228, mean 0.3581; 23 of 569 port registers over
          ...
  PASS  drc          3 of 3 items passed, 2697 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail katla_tile: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL cluster (not signed off): 25 passed; failed: slack, levels; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Slack passed in every mode at every corner; its only failure is the pending
row that no longer covers anything, which is removed. Levels failed because
the tile's sign-off of the same GDS ran beside this one and had emptied its
folder when this run read it; it passed 20 minutes before this run ended.
The pending list was updated (slack removed; electrical and clocks with
this run's figures) and the four checks were run again, with a folder of
their own::

  signoff run signoff/cluster.toml --only slack,levels,clocks,electrical -j 6 --out build/signoff/cluster_pending3

::

  OPEN  electrical   1 of 25 items passed, 320 s
  PASS  slack        84 of 84 items passed, 321 s
  OPEN  clocks       22 of 32 items passed, 791 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PARTIAL cluster (not signed off): 2 passed; open: clocks, electrical; not run: ...

A full run with the updated list followed (``signoff run signoff/cluster.toml
-j 10 --record``, 52m37.172s, beside the own checks' bad inputs)::

  PASS  drc          3 of 3 items passed, 3144 s
  SIGNOFF OPEN cluster (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``cluster-signoff-2``
     - this run
   * - worst setup slack, func, capture and bist at SS
     - -97.6 ps
     - +21.6 ps (func, capture), +25.8 ps (bist)
   * - worst setup slack, shift
     - -635.1 ps (SS)
     - +839.9 ps (SS)
   * - worst hold slack
     - -3.7 ps (FF)
     - +3.2 ps (FF), +23.1 ps (SS)
   * - pins over the slew limit, SS
     - 32
     - 25
   * - port skew, SS (func)
     - 81.9 ps
     - 73.0 ps (62.5 allowed)
   * - clock-pin slew, TT
     - 167.2 ps on 2 pins
     - 77.0 ps on 1 pin (60 allowed)
   * - clock skew
     - 122.8 ps
     - 108.3 ps
   * - cell area of the top, placed cells
     - 4,320.5 um2
     - 4,341.8 um2, 30,921 cells
   * - power at the sweep, TT
     - 190.7 mW (178.9 mW in the macros)
     - 112.4 mW (100.6 mW in the macros)
   * - static IR drop
     - 0.793%
     - 0.718%
   * - DRC
     - 0 on 225 of 1,125 windows
     - 0 on 225 of 1,125 windows

The macros' power estimate fell from 178.9 to 100.6 mW between the two runs,
with the same RTL, bench and SRAM views; what moved it was not examined, and
the figure stands as the command printed it.

What is left:

- Slew and capacitance: the 25 pins sit behind hold delay cells and on
  long wires that the timing ECO made (``hold12955`` drives 23.2 fF); the
  ECO's analysis read those nets without parasitics until they were routed
  (EST-0027). A second round of design repair on this database's SPEF is
  the fix; it costs another detailed route (87 min in ``cluster-route-6``).
- Port skew: the configuration unit's port registers are still the latest
  leaves of the register tree (547 ps against a mean of 474 ps at SS); the
  clock-tree ECO took the skew from 81.9 to 73.0 ps. Clock-pin slew: one
  pin, ``g_bank[0].u_bank/ctl_cfg``, at 77 ps at TT, on a leaf that the
  clock-tree ECO did not touch or whose parent it moved (not examined).
