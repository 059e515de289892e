Cluster clock tree, first runs
==============================

The cluster's tree was built with ``make -f flow/cluster/Makefile cts`` on 6
threads, with the tile views of the routed tile from its first sign-off run
(``tile-signoff-1``) in place of the final ones. The tile's Liberty gives its
clock pin a clock-tree path of 172 to 217 ps at the slow corner, which the
tree builder takes as the tiles' insertion delay.

SRAM clock pins
---------------

The builder puts every macro on one macro tree, which is balanced against
the tiles' insertion, so the SRAMs would be clocked about 200 ps ahead of the
bank registers. ``cts_setup.tcl`` now takes the 16 SRAM clock pins off the
net before the tree, and ``post_cts.tcl`` joins each one to the nearest leaf
of the register tree (5 to 49 um away)::

  sram clock pins: 16 taken off the tree
  sram clock pins: g_bank\[1\].g_macro\[1\].u_sram/u_macro/clk on clknet_leaf_401_clk_regs, 5.586 um from clkbuf_leaf_401_clk_regs

On the tree built this way, the register clock pins (tiles' pins included)
arrive at the slow corner between 478 and 571 ps for 90% of them (median
492 ps), and the SRAMs' among them, up to 583 ps.

Hold repair
-----------

Before repair, 2,446 endpoints missed hold by up to 132 ps at the fast
corner, most at the SRAM inputs (the macro asks for about 50 ps of hold at
every pin) and at the port registers of the fabric and halo links. The
platform's ``*xp*`` pattern bars the HB delay cells, so repair used plain
buffers. Freeing the HB cells for hold repair (``unset_dont_use`` in
``post_cts.tcl`` and in the ECO) changed the cell count on the same
placement as follows:

=========================  ============  ============  ==========
run                        hold buffers  logic cells   hold WNS
=========================  ============  ============  ==========
plain buffers              6,151         33,600        met
HB cells freed             2,703 HB4     30,177        -10.6 ps
HB cells, new placement    2,292 HB4     29,801        met (+10 margin)
=========================  ============  ============  ==========

The last row is the placement that the route started from (placed setup
+78.8 ps, hold before the tree -7.7 ps). The cells limit is 36,000.
