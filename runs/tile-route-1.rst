Tile routing, first run
=======================

The tile was routed from the depth-8 clock tree with
``make -f flow/tile/Makefile route`` on 8 threads, with the stock global-route
adjustment of 0.25 on M2 to M6 and the clock on M4 to M6. The machine was
shared and loaded to about 15 cores for most of the run, so the times below
are long for the size.

Global route
------------

Global routing left no overflow on any layer, and the upper layers are
nearly empty, so detailed routing went ahead without a change::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              157630         78816           50.00%             0 /  0 /  0
  M3              216314         80747           37.33%             0 /  0 /  0
  M4              172474         32949           19.10%             0 /  0 /  0
  M5              155212          6321            4.07%             0 /  0 /  0
  M6              106517          1114            1.05%             0 /  0 /  0
  Total           808147        199947           24.74%             0 /  0 /  0

With global-route parasitics, setup was 14.5 ps short at one clock-gate
enable (``g_row[1].g_column[0].u_pe/u_north_coefficient_gate``). One swap to
a faster Vt mended it, and 22 hold buffers brought hold back to the 6 ps
margin::

  final |  0 |  1 |  0 |  0 |  0 | +0.0% |  22.489 |  0.0 |  0.0 |  0 | g_row\[0\].g_column\[0\].u_pe/u_coefficient_gate/u_cell/ENA
  final |  0 | 22 |  0 | +0.0% | 6.009 | 0.000 | u_halo_south/edge_value[31]$_SDFF_PN0_/SI

Detailed route
--------------

Detailed routing took 92 minutes. The router's markers fell quickly until the
last eight, which stood on M3 beside the M2 to M5 via stacks of the power grid
and were cleared by the stubborn-tile pass of iteration 6::

  iteration  0: 10378   1: 1362   2: 1048   3: 72   4: 8   5: 8   6: 0

  violation type: Metal Spacing
    srcs: net:net1726 net:VSS
    bbox = (34.9920, 31.8770) - (35.0100, 31.8910) on Layer M3
  violation type: Short
    srcs: net:g_row\[0\].g_column\[1\].u_pe/u_add/_2019_ net:VSS
    bbox = (58.6950, 63.7030) - (58.6980, 63.7370) on Layer M3

Final
-----

``make -f flow/tile/Makefile final`` wrote ``6_final.odb``, ``6_final.gds``,
``6_final.v`` and ``6_final.spef``. The stock final report reads the SPEF once
for both corners, so ``final_timing.tcl`` reads it again for each corner
before it reports, which took the fast corner's hold from +1.6 ps to +1.2 ps.
Hold is thus below the 6 ps margin that the flow repairs to, by the change
from global-route to extracted parasitics::

  Startpoint: u_ctl/release_north$_SDFF_PN0_
  Endpoint: u_halo_north/g_half[17].half[4]$_DFF_P_
            1.2   slack (MET)

Figures
-------

==================================  ==============
figure                              value
==================================  ==============
global-route overflow               0
global-route wire length            162,404 um
setup WNS at global route, slow     +22.5 ps
hold WNS at global route, fast      +6.0 ps
TNS at global route                 0
cells at global route (with taps)   27,879
cell area at global route           4,026.1 um2
utilization at global route         62.6%
router markers after routing        0
setup WNS final, slow               +14.9 ps
hold WNS final, fast                +1.2 ps
TNS final                           0
clock buffers and inverters         997 and 177 (183.3 um2)
hold and repair buffers             1,421 (113.7 um2)
cells final (with taps, no fill)    27,879
cell area final                     4,026.1 um2
utilization final                   62.6%
==================================  ==============

Not checked
-----------

The final figures are the flow's, from its own SDC without case analysis,
and not sign-off's per-mode figures, which are in the sign-off record. They
also leave out the 32 flops behind the clock gate whose clock pin the tree
step dropped, which only sign-off found.
