Tile synthesis to clock tree at window depth 8
==============================================

After ``WINDOW_DEPTH`` became 8 and the first stage of the FP32 adder was
restructured, the tile flow was run again from synthesis with
``make -f flow/tile/Makefile cts`` on 8 threads, with no change to the flow or
its settings. Synthesis took 2 minutes and the run to the end of the clock tree
about 15. The depth-12 run of the first records is the comparison.

Synthesis and floorplan
-----------------------

::

  cells 26166, area 3516.0 um2, flops 4634, scan growth 337.8 um2, lockups 5.2 um2
  core 94.878 x 67.770 um (6429.9 um2), utilization 0.600 after scan

The core shrank by 1.2 um in width and 0.8 um in height. Sequential cells are
38% of the cell area.

Placement
---------

The worst path is still the adder's first stage, from the element's
``second_phase_q`` to ``u_add/total_q[22]``, but it now arrives at 1,076 ps
against 1,170 ps before::

  g_row[0].g_column[0].u_pe/second_phase_q$_DFF_P_/QN (SDFHx1)     99.5
  g_row[0].g_column[0].u_pe/u_add/place1230/Y (BUFx10, 103)       513.7
  g_row[0].g_column[0].u_pe/u_add/total_q[22]$_DFF_P_/D          1076.2   required 1189.3   slack 113.1

The setup slack of +113.8 ps is well inside the milestone of -62 ps at the
slow corner. The hold misses are again only the 12 paths from ``scan_in``
into the input lockup latches, which are repaired after the tree.

Clock tree
----------

The tree step's own report is taken before ``post_cts.tcl`` reads the SDC
again and repairs, so the figures below come from a session of their own on
``4_cts.odb`` and ``4_cts.sdc``, with placement parasitics and both corners.
The worst setup paths are now clock-gate enables, because the gated branches
reach their gates about 120 ps before the free tree reaches the flops::

  g_row[1].g_column[0].u_pe/u_north_coefficient_gate/u_cell/ENA  1250.4  1223.4  27.0 (MET)
  g_row[1].g_column[0].u_pe/u_coefficient_gate/u_cell/ENA        1254.5  1205.9  48.6 (MET)

Hold repair inserted 608 buffers and left every hold path at the 6 ps
margin.

Figures
-------

====================================  ==============  ==============
figure                                depth 12        depth 8
====================================  ==============  ==============
synthesized cells                     27,163          26,166
synthesized cell area                 3,581.6 um2     3,516.0 um2
core                                  96.0 x 68.6 um  94.9 x 67.8 um
placed cells (without taps)           26,530          25,186
placed cell area (with taps)          3,902.9 um2     3,796.9 um2
utilization after placement           59.7%           59.1%
setup WNS after placement, slow       +5.4 ps         +113.8 ps
hold WNS after placement, fast        -10.4 ps        -10.4 ps
SLVT share after placement            23.8%           28.4%
hold buffers after the tree           785             608
setup WNS after the tree, slow        +1.8 ps         +27.0 ps
hold WNS after the tree, fast         +5.8 ps         +6.0 ps
TNS after the tree                    0               0
utilization after the tree            63.6%           62.6%
====================================  ==============  ==============

Not checked
-----------

These are the flow's figures from placement parasitics and the flow's SDC,
which has no case analysis, not sign-off's per-mode figures. Clock insertion,
skew at the port registers and clock-pin slew were not measured at this stage.
