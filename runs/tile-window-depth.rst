Tile window depth at trial synthesis
====================================

The window depth was set by synthesizing the full tile in the project flow
(``flow/tile/config.mk``: slang front end, ``SYNTH_ARGS = -noabc``, empty
adder map, LVT, RVT and SLVT, hierarchical) at each allowed depth, with
``VERILOG_TOP_PARAMS="WINDOW_DEPTH N"`` and a work folder of its own. The
counts are Yosys's ``synth_stat.txt`` totals for ``katla_tile``, all cells
including clock gates and ties, before scan, placement and repair.

=====  ======  =========  =======================
depth  cells   area um2   window entries per PE
=====  ======  =========  =======================
8      26,166  3,516      8
12     27,172  3,729      12
16     27,372  3,864      16
=====  ======  =========  =======================

Depth 8 comes nearest the planned 26,000 cells and is the schedule's
minimum, so the tile was set to 8. The earlier flow run at depth 12 with the
previous adder gave 27,163 cells. A synthesis outside the flow (flat,
``abc -D 1250``) gave 17,409, 18,397 and 19,274 cells for the same depths:
the flow's ``-noabc`` mapping for delay costs about 8,000 cells. The figure
that counts is the flow's, since that netlist is the one placed.

Nothing was padded or cut to reach the size. The top synthesized to 19,364
cells against the planned 18,000 (tile as a black box, outside the flow).
