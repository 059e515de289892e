Tile synthesis and placement, first run
=======================================

The full tile (``WINDOW_DEPTH`` 12) was synthesized, floorplanned and placed
with the ORFS flow in ``flow/tile`` on 8 threads, from
``make -f flow/tile/Makefile place``. Synthesis maps at the slow corner with
LVT, RVT and SLVT cells, no adder map and ``-noabc``, keeping the module
hierarchy. Yosys took 91 s and placement about 9 minutes.

Synthesis
---------

=================================  ===========
figure                             value
=================================  ===========
cells                              27,163
cell area                          3,581.6 um2
flops (``DFFHQNx*``)               5,090
clock gates (``ICGx1``)            136
SLVT share                         28.1%
=================================  ===========

The sequential cells are 41% of the area (1,484 um2), and the two halo units
are 3,076 cells each. The cell count is within the locked ceiling of 52,000.

Floorplan
---------

``core_area.tcl`` sized the core from this netlist. Swapping every flop for
the scan flop of the same drive adds 371.1 um2 and the 24 lockup latches
5.2 um2, so the core is (3,581.6 + 376.3) / 0.60 = 6,584.5 um2, or
96.012 by 68.580 um at 1.4 to 1. The die is 98.172 by 70.740 um with a 1.08 um
margin for the pins. This is larger than the 88 by 63 um estimated from
3,300 um2 of cells, so the cluster outline grows by about 8 um per tile
column and 6 um per tile row.

::

  cells 27163, area 3581.6 um2, flops 5090, scan growth 371.1 um2, lockups 5.2 um2
  core 96.012 x 68.580 um (6584.5 um2), utilization 0.601 after scan
  scan: 5090 flops swapped, SE on net scan_en

Placement
---------

The pins are fixed in the floorplan, so global placement runs once with them.
The chains were stitched after global placement into 12 chains of 424 or 425
flops. Setup repair on the legal placement closed the four endpoints that
missed (-7.1 ps before repair).

=======================================  ===============
figure (slow corner, ideal clock)        value
=======================================  ===============
cells (without 892 taps)                 26,530
cell area                                3,902.9 um2
utilization (cells and taps over core)   59.7%
setup WNS / TNS                          +5.4 ps / 0
hold WNS (fast corner, before the tree)  -10.4 ps
SLVT share                               23.8%
routing congestion, top 0.5% of tiles    0.87
=======================================  ===============

The hold misses are the 12 paths from ``scan_in`` into the input lockup
latches, which the flow repairs after the tree.

Every one of the 20 worst setup paths starts at a pair token in
``u_ctl/stage[12]`` or ``stage[13]`` and ends at
``u_pe/u_add/total_q[17]`` to ``total_q[26]`` of an element. The token is
ORed into ``add_second_phase``, which selects the adder's operands in 128 bits
of two elements (fanout buffers of 52 ps), and the first adder stage
(compare, swap, alignment shift and the 28-bit sum) then takes about 950 ps::

  u_ctl/stage[12]$_SDFF_PP0_/QN  (SDFHx1)        74.2
  u_ctl/_275_/Y                  (NAND2x2)       46.3
  u_pe/place3344/Y               (BUFx6f, 64)    51.6
  ...
  u_pe/u_add/total_q[26]/D                     1170.2   required 1179.3   slack 9.1

The path meets at placement, but with little to spare for the clock tree and
routing. Registering the operand select one cycle earlier in each element
would remove the decode and most of the fanout from it.

Early sign-off
--------------

``signoff run signoff/tile.toml --early`` on ``3_place.odb`` failed on
configuration alone: the file names no ``[[mode]]`` and no
``[[timing.port]]``, so only ``func.sdc`` was read, without its driver file
and without the shift mode that times ``scan_in``. With the three modes and the
port entries added in a scratch copy, the same run gave SIGNOFF PARTIAL with
lock, placement, constrained, exceptions and sdc passing (36,543 endpoints
timed, 9 exceptions). An earlier version of the mode files, with no port delay
on the scan ports outside shift, failed constrained for 12 inputs and 12
outputs without a delay, so the scan ports now carry the data budget in every
mode, with their setup cut outside shift.

Not checked
-----------

Static IR drop was estimated with the flow's own solver at the slow corner,
fed over the M6 straps, at a toggle rate of 0.2: 0.13% on VDD and 0.22% on
VSS, the worst at a group of clock gates of the north transmit buffer. The
sign-off figure needs the workload's activity and the tree, against a limit of
0.3%. The four elements are not placed as a clean 2 by 2 block: the halo units
take the west third, and element (0,0) is split in two parts.
