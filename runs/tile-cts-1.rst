Tile clock tree, scan order and hold repair
===========================================

The first clock tree of the placed tile inserted 4,596 hold buffers, as many
as there are scan hops. The tree is built with the builder's defaults and
repaired in ``post_cts.tcl`` after the SDC is read again against the built
tree, with ``scan_en`` and ``test_mode`` left free so that shift paths are
repaired too.

Cause
-----

A count of the buffers between each ``SI`` pin and the flop that drives it
showed where they were. Of 3,561 hops between flops on different clock
branches (behind different clock gates, or one gated and one not), 3,487
needed buffers, but only 103 of 1,517 hops on a shared branch did. The gated
branches reach their flops about 35 ps earlier than the free tree at the fast
corner, which is more than a hop's own delay covers::

  hold skew   -98.00  (u_in/tx_word[58] to u_in/tx_word[42])

The builder had also made every tree buffer a ``BUFx24``, 365 um2 or 8% of the
cell area, for a worst clock-pin slew of 23 ps at the slow corner.

Fix
---

The stitch now cuts each band into groups of one clock branch in 10.8 um
slices and takes the groups from west to east, so that a chain changes branch
only between groups. The hold margin was set to the 6 ps that the tile keeps
for flat timing. ``CTS_BUF_LIST`` then limited the tree to ``BUFx4``,
``BUFx8`` and ``BUFx12``. Placement was rerun from global placement, and the
tree from its own stage.

============================  ===========  ===============  ===============
figure                        first run    scan by branch   smaller buffers
============================  ===========  ===============  ===============
hold buffers                  4,596        1,231            785
cross-branch scan hops        3,561        866              866
clock tree cells / area       1,107 / 365  1,124 / 368      1,286 / 201 um2
utilization after the tree    70.3%        66.6%            63.6%
setup WNS, slow               +1.7 ps      +4.9 ps          +1.8 ps
hold WNS, fast                +9.9 ps      +6.0 ps          +5.8 ps
clock insertion, slow         266 ps       262 ps           246 ps
worst clock-pin slew, slow    22 ps        23 ps            30 ps
============================  ===========  ===============  ===============

The hold margin changed in the same run as the scan order. The count of
cross-branch hops, which the margin does not touch, shows that the order did
most of the work.

Not checked
-----------

These figures are from the flow's placement parasitics after the tree, not
from routing or sign-off. Setup still rests on the adder path of the placement
record, now at +1.8 ps. The clock-pin slew limit of sign-off is 60 ps at the
typical corner, which the flow does not load. The builder still puts the 136
clock gates on a tree of their own beside the 1,260 ungated flops.
