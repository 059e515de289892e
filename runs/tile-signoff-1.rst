Tile sign-off, first run
========================

``signoff run signoff/tile.toml -j 7 --record`` ran on the routed depth-8 tile
with every check but coverage and mutants, which are run separately. It took
15 minutes and ended in SIGNOFF FAIL: 15 checks passed, 10 failed, and
frozen, macros, antenna, rebuilt, levels, faults and record had nothing to
judge (record wrote 12 figures to ``runs/signoff.csv``).

Dropped clock pin
-----------------

Most of the failures have one cause. The clock pin of one clock gate is
unconnected in the final netlist, so its 32 flops are never clocked::

  fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven":
    g_row[0].g_column[0].u_pe.g_entry[1].u_gate.u_cell.CLK
  fail clocks: 32 of 4634 registers' clocks and edges differ from the synthesised netlist
  fail final/test=random: ... result word 16 (row 2 word 0): expected 409fd60b41114658, got 409fd60b4121737d

The pin is on ``clk`` in ``3_place.odb`` and unconnected in ``4_cts.odb``.
The tree builder left no message about it, and the flow's timing does not
report unclocked registers, so the flow's slack looked clean. The same cause
fails equiv, rtl, gatesim, power, ir, constrained and crossings.

``flow/tile/clock_pins.tcl`` now joins any register or clock-gate clock pin
that the builder leaves open to the clock net of the nearest clock gate, which
hangs on a leaf of the free tree. ``post_cts.tcl`` sources it before repair,
and ``make -f flow/tile/Makefile eco`` applies it to ``6_final.odb``, routes
the one changed net and writes the ``eco`` variant. On the routed tile it
printed::

  clock pins: g_row\[0\].g_column\[0\].u_pe/g_entry\[1\].u_gate/u_cell/CLK joined to clknet_leaf_23_clk
  clock pins: 1 reconnected

Other failures
--------------

The stitch replaces the port buffer that placement put on each ``scan_out``,
so the output lockup latches drive the ports directly (electrical,
port_buffers). ``scan_stitch.tcl`` now puts a ``BUFx2`` between each latch
and its port. This was tried on ``3_2_place_iop.odb``, where every chain
still traced from ``scan_in`` to ``scan_out`` in ``check_floorplan.tcl``, but
it needs a run from placement.

In func and capture, ``scan_in`` had a setup false path, which made it an
asynchronous input into the input lockup latches (crossings, unlisted). The
false path was dropped, since the latch closes at the next rising edge, about
600 ps after ``scan_in`` arrives within its budget. The mode files were edited while the run was going, so its sessions
read two versions of them, and exceptions reported four false paths that
match nothing. A second run with ``--only crossings,constrained,exceptions,sdc``
on the same layout then passed exceptions and sdc, and crossings kept only the
32 unclocked registers. The new stitch has not been through sign-off.

Figures
-------

Slack is from the checks that passed and leaves out the 32 unclocked
registers and their paths.

==============================  =========  =========  =========
figure                          func       capture    shift
==============================  =========  =========  =========
setup slack, SS                 +72.0 ps   +15.9 ps   0 ps
hold slack, FF                  +1.2 ps    +1.2 ps    +1.2 ps
hold slack, TT                  +5.7 ps    +5.7 ps    +5.7 ps
==============================  =========  =========  =========

==============================  ==============
figure                          value
==============================  ==============
timed endpoints                 33,059
clock insertion, SS / TT / FF   212 / 153 / 121 ps
clock skew                      34.5 ps
port skew from the mean         19.9 ps
clock-pin slew, TT              20.6 ps
utilization                     62.6%
cell area                       4,000.4 um2
wire length                     116,420 um
DRC                             pass (36 of 70 windows)
LVS                             pass
==============================  ==============

The setup slack of exactly 0 ps in shift passed, but its path was not
looked into. Latches that borrow time report that figure.

Own checks
----------

``make -f flow/tile/Makefile check-slvt`` gave 7,227 SLVT cells of 26,990
(26.8%). ``check-clocks`` held the spread of clock insertion over the 1,300
port registers to 62.5 ps at every corner and mode: 34.0 ps at SS (216 to
250 ps), 25.6 ps at TT and 21.0 ps at FF. ``test-checks`` showed each check
failing on its bad case: all cells swapped to SLVT (100%), and a delay cell in
place of the clock buffer in front of ``u_out/out_valid`` (skew 79.7 ps).
No tile SDC sets ``set_max_transition -clock_path``, so no clock-tree slew
check of the project's own applies.

Not checked
-----------

Coverage and mutants were not run. The eco variant and the new stitch have not
been through sign-off, and the checks that failed on the dropped clock pin
(gatesim, power, ir, equiv, rtl) have not run on a layout without it.
