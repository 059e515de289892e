Cluster sign-off of the eco5 database
=====================================

The eco5 database of ``cluster-route-8`` was signed off with the views and
GDS of the tile's ECO database of ``tile-signoff-6``::

  signoff run signoff/cluster.toml -j 10 --record

A first start of the same command (18:09) failed electrical and clocks only
on their pending rows, which no longer matched a miss ("nothing fails under
the pending row cluster:electrical: remove the row", and the same for
cluster:clocks). It was stopped after its LVS check, the two rows were
removed from ``signoff/pending``, and the command was run again in full
(18:29 to 19:35, 66 min; DRC 3,119 s)::

  PASS  electrical   25 of 25 items passed, 418 s
  PASS  slack        84 of 84 items passed, 425 s
  PASS  clocks       32 of 32 items passed, 706 s
  PASS  lvs          7 of 7 items passed, 935 s
  PASS  ir           2 of 2 items passed, 1091 s
  PASS  drc          3 of 3 items passed, 3119 s
          note: the deck ran on 225 of the die's 1125 windows; --seed draws others
  figures: ... cell_area_um2=4393.1 ... power_mw=190.87 period_ns=1.25 setup_slack_ns=0.033534 hold_slack_ns=0.008596 ...
  SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``cluster-signoff-4`` (eco3)
     - eco4 (``cluster-route-8``)
     - this run (eco5)
   * - worst setup slack at SS, func and capture
     - +29.4 ps
     - +35.5 ps
     - +33.5 ps (fab_tx_ready into ``u_cfg/state_q[3]``)
   * - worst setup slack, bist and shift
     - +39.2 ps, +839.9 ps
     - -
     - +35.1 ps, +1,126.2 ps
   * - worst hold slack
     - +10.0 ps (FF)
     - +2.5 ps (FF)
     - +8.6 ps (FF, tile 0's out_data[25] into bank 0), +22.9 ps (SS)
   * - pins over the slew limit, SS / TT / FF
     - 16 / 7 / 1
     - 4 / 0 / 0
     - 0 / 0 / 0 (worst hold12057/A 319.2 ps at SS against 320)
   * - port skew of clk, SS / TT / FF (62.5 ps allowed)
     - 66.2 / pass / pass
     - 66.4 / 58.8 / 54.0 ps
     - 44.2 / 46.4 / 49.7 ps
   * - clock-pin slew at TT (60 ps allowed)
     - pass
     - 52.5 ps
     - 52.5 ps
   * - cell area of the top
     - 4,383.0 um2
     - -
     - 4,393.1 um2
   * - power at the sweep, TT
     - 190.7 mW
     - 190.7 mW
     - 190.9 mW
   * - static IR drop, VSS / VDD
     - 0.793% / -
     - -
     - 0.793% / 0.533%

The worst slew pin at SS is 0.8 ps under the limit, and hold at FF has
8.6 ps. DRC ran on the command's fixed draw of 225 of 1,125 windows, as in
every cluster run; the other windows were not run. LVS traced the GDS's metal
to the cells' pins (ASAP7 has no LVS deck) and did not check inside the
tiles.

The power check was run again on the database of ``cluster-signoff-3``
(``signoff run signoff/cluster.toml -D variant=eco --only power -j 4 --out
build/signoff/cluster_power_eco``), whose first run had read 112.4 mW and
second 190.7 mW. It read 190.66 mW. The lower reading equals that figure
less the eight tiles at 9.787 mW each (78.3 mW), which the check adds from
the tile's own run, so that run counted the top without its tiles. Why the
tiles' share was missing in that run was not found; every later run has it.
