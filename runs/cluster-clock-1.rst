Cluster clock distribution, exploration on the older placement
==============================================================

The cluster's clock distribution was redrawn from the floorplan
(``flow/cluster/clock_tree.tcl`` ahead of the tree builder,
``flow/cluster/clock_balance.tcl`` after it) and tried at the clock-tree stage
alone on the placed database of ``cluster-route-5`` (the frozen netlist, the
tile views of ``tile-signoff-6``), with placement parasitics and no repair::

  make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/cluster/config.mk WORK_HOME=<scratch> \
    TILE_VIEWS=<tile-signoff-6 views> PRE_CTS_TCL=flow/cluster/clock_tree.tcl \
    POST_CTS_TCL=<report script> TILE_INSERTION=<228.0, 164.8, 129.4 ps> do-4_1_cts

Each try took under two minutes on 4 threads. The tile insertion is the mean
arrival at the tile's port registers after its clock pin, from the tile's own
port-clock check (228.0 ps at SS, 129.4 ps at FF).

Spine
-----

The eight tile clock pins hang on an H in the channels: a root beside the clk
port, a trunk buffer where the centre-line channel meets the middle channel,
the H's centre and two arms in the middle channel, one buffer where each
column's west channel meets it, and a BUFx8 beside each pin. All eight pins
read within 0.5 ps of each other, with a sharp edge::

  exp: g_tile[0].u_tile/clk arrival 319.1/181.3 slew 18.6
  exp: g_tile[3].u_tile/clk arrival 318.7/180.9 slew 18.6
  exp: g_tile[7].u_tile/clk arrival 318.7/180.8 slew 18.6

In ``cluster-route-8`` the same pins were reached over up to 340 um of wire
from the builder's macro tree, two of them behind ECO buffers. The spine's
segments of 109 to 118 um read 75 to 86 ps of slew at the far buffer on the
placement's estimate (M5's resistance). The spine's and the bands' long
nets take a rule of double spacing on M4 to M7; a double width, tried first,
breaks the kit's width tables (``cluster-route-9``). The estimate reads no
rule, and the slew is judged on the routed database.

Band trees
----------

Three arrangements of the top's registers were tried, each against the same
spine:

.. list-table::
   :header-rows: 1

   * - try
     - top's clock
     - port registers at SS (ps)
     - note
   * - 1
     - one tap per band, each with its own trunk from the port
     - 392 and 453 mean, against the tiles' 580
     - the trunks share only the port with the spine
   * - 2
     - one tap per band, branched off the spine's trunk
     - 537 to 610 after the balance (73 ps in the south band)
     - the builder's tree spans the band's 448 um
   * - 3
     - four taps per band, one for each tile column's section, fed by an H
       along each band from the spine's trunk
     - 535 to 565, with two outliers at 595 and 629
     - the outliers stand in the east channel (below)

Try 3 is the design. The builder grows one tree under each tap, about one
tile wide. Its taps after the balance::

  clock balance balanced, slow: tile port registers 547.0 ps, top port registers 535.4 to 628.7 ps (587), taps 544/546/547/552/556/559/539/546
  clock balance balanced, fast: tile port registers 310.5 ps, top port registers 291.2 to 361.6 ps (587), taps 295/296/302/305/302/305/294/300

Fourteen delay buffers of 25.6 to 26.1 ps went ahead of seven taps. The 416
registers behind the sequencer's 32 clock gates read 539 to 584 ps, within
the spread of their taps: the builder counts each gate's own tree into its
balance. No clock cell stands over a macro. The SRAM clock pins were first
hung on the nearest leaf after the builder, which made those leaves up to
20 ps late; as sinks of their section's tap they are balanced by the builder.

The two late port registers, ``u_seq/write_tag_delay[66]`` and ``[111]``, and
the worst register clock slew (175.8 ps at ``u_seq/write_tag_delay[39]``) sit
at x = 442 um in the east channel, where the soft channel blockages of that
placement let the global placer put top logic. The channels are hard
blockages through placement now and become soft at the tree stage, so that
only clock, repair and hold buffers stand there.

What was not judged
-------------------

Nothing here was routed or extracted. The balance is made at SS; at FF the
taps came 5 to 16 ps before the tiles' port registers, which hold repair at
the tiles' inputs covers. The delay step of about 26 ps leaves up to 13 ps
between taps at SS. The new placement, the routed skew and the sign-off
checks are in the closure run's record.
