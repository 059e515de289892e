Tile sign-off, second run
=========================

``signoff run signoff/tile.toml -D variant=base -j 6 --record`` on the tile
of ``tile-route-2`` (the routed database before the ECO stage). The verdict::

  SIGNOFF OPEN tile (not signed off): 26 passed; open: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

A run just before it, with the first run's pending rows still listed, failed
every check whose row no longer had anything to hold
(``nothing fails under the pending row tile:structure:undriven: remove the row``),
so all of them were removed: the clock pin is on the tree, the 32 registers
are clocked and timed, and each ``scan_out`` has its port buffer.

The one open item
-----------------

::

  OPEN  rtl          4 of 5 items passed, 1014 s
        fail registers: 925 of 4630 registers' next states differ from the RTL: g_row[0].g_column[0].u_pe.g_entry[1].entry[0], ...

The same item failed in ``tile-signoff-1`` and was missed there behind the
clock fault. The check's notes name the cause: 8 bits of ``stage_group`` in
``katla_tile_ctl`` and ``read_select_q[3]`` and ``[7]`` of every element have
no partner in the netlist, because synthesis merged or removed them, and
every register that they feed (the window entries and the read selects)
then cannot be matched. ``equiv`` (layout against the synthesized netlist)
and ``gatesim`` (every bench run on the final netlist) pass. The fix belongs
in the RTL, so that no register is left that synthesis can merge, and needs
a new tile synthesis; it is listed as ``tile:rtl:registers``.

Figures
-------

==============================  =====================  =====================
figure                          tile-signoff-1         tile-signoff-2
==============================  =====================  =====================
verdict                         FAIL (10 checks)       OPEN (rtl)
hold slack, worst mode, FF      +1.2 ps                +2.0 ps
setup slack, every mode         0.0 to +72 ps          met (0.0 reported)
power, sweep workload           not run                9.83 mW
static drop                     not run                0.101% (0.71 mV)
clock skew / port skew          -                      38.1 ps / 21.2 ps
clock-pin slew                  20.6 ps                18.1 ps
utilization                     62.6%                  62.7%
DRC, LVS, routing               pass                   pass
==============================  =====================  =====================

The figures went into ``runs/signoff.csv`` with ``--record``. The tile's
power of 9.83 mW at the workload is a fifth of the vectorless 48 mW that the
cluster's floorplan drop analysis assumed (``cluster-ir-floorplan``).
