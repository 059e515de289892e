Cluster synthesis, first run
============================

The top (``katla_cluster`` without the tiles) was synthesized with the ORFS
flow in ``flow/cluster`` from ``make -f flow/cluster/Makefile synth``, with
slang, the module hierarchy kept, no adder map, LVT, RVT and SLVT cells and
the slow corner. The tile is a macro: its Liberty names it to synthesis once
the tile flow has written one, and until then its RTL stands in as a black
box. Yosys took 85 s on one thread.

Black box parameters
--------------------

With the tile's RTL as a black box, slang left the tile's parameters on each
instance, inner ones included::

  katla_tile #(
    .ELEMENT(32'b00000000000000000000000000000011),
    .WINDOW_DEPTH(32'b00000000000000000000000000001100),
    .i(32'b00000000000000000000000000000001),
    .j(32'b00000000000000000000000000000001)
  ) \g_tile[0].u_tile  (

OpenSTA does not read a parameterized cell instance, so the early sign-off
stopped at ``[ERROR STA-0171] ... syntax error``. The canonicalize hook
(``synth_blackbox.tcl``) now removes every parameter from the ``katla_tile``
instances. When the tile's Liberty exists, the tile's RTL is left out of the
file list, because Yosys then checks the instance against the Liberty cell
and stops at ``does not have a parameter named 'ELEMENT'`` before any hook
runs.

Result
------

==================================  ============
figure                              value
==================================  ============
top cells (tiles and macros apart)  25,020
``katla_bank`` (each of 8)          2,037 to 2,049
``katla_cfg``                       3,062
``katla_seq``                       2,445
``katla_tap``                       1,423
``katla_mbist``                     1,030
flops for scan (``DFFHQNx1``)       4,908
flops with asynchronous reset       183
clock gates (``ICGx1``)             32
==================================  ============

The top has 25,020 cells against the 18,000 planned and within the locked
ceiling of 36,000. The 183 flops with an asynchronous reset are the TAP's
175 (the test-mode register among them), the three synchronizers and the
reset synchronizer; they have no scan twin and stay off the chains. The
count is 39% over the plan mostly in the bank controllers, which register
the 64-bit read, mux, write and load data of both macros.
