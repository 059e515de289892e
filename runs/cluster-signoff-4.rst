Cluster sign-off of the eco3 database
=====================================

The eco3 database of ``cluster-route-7`` was signed off with the views and
GDS of the tile's ECO database of ``tile-signoff-6``::

  signoff run signoff/cluster.toml -j 6 --record

A first start of this command (12:20) was stopped after its parasitics,
electrical, slack, corners, macros and LVS checks, by the stop of another
run started in the same shell; its slack (PASS, 84 of 84) and electrical
lines equal the run below, and the own flat timing (``own-checks-5``) read
its layout and SPEF. The full run took 77 min (13:09 to 14:26) at 6 cores
beside the detailed route of the eco4 stage; DRC was the longest check
(4,640 s). The lines of the checks that did not pass, as the command printed
them (shortened at the pending list's reasons)::

  OPEN  electrical   13 of 25 items passed, 808 s
          fail slew/func/SS: 16 pins over; worst u_cfg/_5409_/B 0.4084 ns (at most 0.32), u_cfg/_5410_/B 0.4083 ns (at most 0.32)
          fail slew/func/TT: 7 pins over; worst u_cfg/_5409_/B 0.3464 ns (at most 0.32), u_cfg/_5410_/B 0.3463 ns (at most 0.32)
          fail slew/func/FF: 1 pins over; worst wire12668/A 0.3201 ns (at most 0.32)
  PASS  slack        84 of 84 items passed, 818 s
  OPEN  clocks       29 of 32 items passed, 1810 s
          fail port_skew/func/SS/clk: 0.066247 ns (at most 0.0625), u_cfg/more_q$_DFFE_PP_/CLK at 0.5391, mean 0.4728; 24 of 569 port registers over
          fail port_skew/capture/SS/clk: ...
          fail port_skew/bist/SS/clk: ...
  PASS  drc          3 of 3 items passed, 4640 s
          note: the deck ran on 225 of the die's 1125 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN cluster (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The pending rows for electrical and clocks were written with this run's
figures after it ended (the run read the rows of ``cluster-signoff-3``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``cluster-signoff-3``
     - eco2 (``--only``, ``cluster-route-7``)
     - this run (eco3)
   * - worst setup slack at SS, func and capture
     - +21.6 ps
     - -13.5 ps (13 endpoints, the configuration unit's port paths)
     - +29.7 ps (func), +29.4 ps (worst of all modes)
   * - worst setup slack, bist and shift
     - +25.8 ps, +839.9 ps
     - -10.5 ps (bist)
     - +39.2 ps, +839.9 ps
   * - worst hold slack
     - +3.2 ps (FF)
     - -6.6 ps (FF)
     - +10.0 ps (FF), +22.9 ps (SS)
   * - pins over the slew limit, SS / TT / FF
     - 25 / 10 / 3
     - 19 / 8 / -
     - 16 / 7 / 1
   * - pins over capacitance
     - 1 at each corner
     - -
     - none
   * - port skew at SS (62.5 ps allowed)
     - 73.0 ps
     - 94.8 ps
     - 66.2 ps (TT and FF pass)
   * - clock-pin slew at TT (60 ps allowed)
     - 77.0 ps on 1 pin
     - pass
     - pass
   * - placed cells, cell area of the top
     - 30,921, 4,341.8 um2
     - -
     - 31,323, 4,383.0 um2
   * - power at the sweep, TT
     - 112.4 mW in the first run, 190.7 mW in the second
     - -
     - 190.7 mW (178.9 mW in the macros' estimate)
   * - static IR drop
     - 0.718%
     - -
     - 0.793%

The power figure of ``cluster-signoff-3`` read 112.4 mW in its first run and
190.7 mW in its second, on the same database; this run reads 190.7 mW. What
moved the first reading was not examined.

What is left:

- Slew: sixteen pins at SS on long nets that weak wire buffers and inverters
  drive, the same nets since ``cluster-signoff-3`` but for one; the eco4
  stage upsizes their drivers (``cluster-route-7``) and has not been signed
  off.
- Port skew at SS: the configuration unit's state and ``more_q`` registers
  are 66.2 ps after the mean; their branch runs about 200 um from the trunk
  in the central channel over M4 and M5. Upsizing or downsizing the buffers
  on it read later in the stage's own analysis (``cluster-route-7``); the
  next step is a trunk for the south-east corner, or that branch on M6 and
  M7.
