Cluster from synthesis on the changed RTL, with repair after global routing
==========================================================================

The cluster was rebuilt from synthesis after the RTL changes that the rtl
and crossings reports of ``cluster-signoff-1`` called for (packed tag
pipelines in the banks and the sequencer, the configuration unit's state
register kept in its encoding, the MBIST start level from a tck register),
with the tile's ECO views (``tile-signoff-5``)::

  make -f flow/cluster/Makefile synth NUM_CORES=8
  make -f flow/cluster/Makefile cts NUM_CORES=8
  make -f flow/cluster/Makefile route NUM_CORES=14

Synthesis
---------

25,009 cells (25,020 before), 46,290 um2. On this netlist, before
placement, ``signoff run signoff/cluster.toml -D variant=synthcheck --only
rtl,crossings`` (a variant folder whose database is the synthesis database)
passed every rtl item, registers included, where ``cluster-signoff-1`` had
1,081 of 5,010 registers unmatched; the only rtl failure was the pending row
that no longer had anything to cover. With the MBIST start listed as a
synchroniser, crossings passed it; the one unlisted crossing left, scan_in
into tile 0, exists only before the stitch puts top segment A in front of
tile 0.

Placement and the scan_en path through the tiles' gates
-------------------------------------------------------

The first placement looped in setup repair on 78 endpoints at the tiles'
scan inputs, worst -261.9 ps. With the tile's ECO views the tile has a
combinational arc from scan_en to scan_out (the gate), and the flow SDC
timed scan_en through one tile's scan_out into the next tile's scan input in
one 1.25 ns period::

     2   25.1   45.5   35.3  404.0 v place9591/Y (BUFx6f_ASAP7_75t_L)
     1   31.5  137.4  188.0  592.0 v g_tile[5].u_tile/scan_out[2] (katla_tile)
     1    6.4   25.5  140.9  732.8 v place9130/Y (BUFx6f_ASAP7_75t_L)
                27.8    3.9  736.8 v g_tile[4].u_tile/scan_in[2] (katla_tile)
    ...
                            -238.1   slack (VIOLATED)

Only shift mode has that path, at 10 ns; the flow SDC now gives it eight
clk periods (a multicycle path from scan_en through the tiles' scan_out
pins), and sign-off's shift mode times it at its own period. The run was
stopped and restarted from the floorplan, since the floorplan writes the
SDC that later stages read. Placement then ended at +3.0 ps setup and
-12.2 ps hold; the worst paths are the configuration unit's read-back from
the banks (``u_cfg/tile_q`` to ``u_cfg/beat_q``). After the tree and its
repair: setup +4.1 ps, hold +1.8 ps (2,323 hold endpoints repaired).

Repair after global routing
---------------------------

Global routing converged with no overflow (13.9% of the resources used).
Its parasitics show what the placement's estimate did not: setup -640.4 ps
and hold -32.3 ps. The new hook ``flow/cluster/grt_repair.tcl`` repaired
slew, capacitance and long wires (263 buffers on 156 nets, 244 s) and setup
(125 endpoints, 61 s, +1.9 ps inside the repair). After the incremental
route and a new estimate: setup -16.4 ps (TNS -41.7 ps) on the read-back
paths, hold -32.3 ps, and four pins over the slew limit (worst 555.5 ps on a
hold buffer of bank 5 from the tree's repair).

A first attempt also repaired hold there. It took about 20 s an iteration
(each with an incremental route and a legalization); after 90 iterations
the worst hold slack stood at -10.7 ps on a sequencer word's scan input and
TNS had fallen from -1,131 to -111 ps. That run was stopped, and hold is
left to the ECO stage, which adds delay cells where repair stops
(``scripts/hold_delay_cells.tcl``).

Detailed routing
----------------

At 14 threads the router took 69 min (12 h 51 min of CPU, 27.9 GB at its
peak)::

  [INFO DRT-0199]   Number of violations = 11099.
  [INFO DRT-0199]   Number of violations = 1292.
  [INFO DRT-0199]   Number of violations = 644.
  [INFO DRT-0199]   Number of violations = 28.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.

The whole ``route`` target (global route, its repair, detailed route, fill)
took 86 min.

ECO stage
---------

``make -f flow/cluster/Makefile views NUM_CORES=12`` ran the final report,
the GDS, the ECO stage and the views. The ECO stage read the routed
database with the flow's SPEF at both corners: setup -9.4 ps, hold
-41.4 ps. ``repair_design`` mended 23 slew violations (11 buffers, 3
resizes), setup repair one resize (+1.8 ps), and hold repair 379 endpoints
with 388 buffers in 37 s (+10.0 ps). The delay-cell script found no
endpoint left. 399 cells added and 4 resized touched 421 nets; with the
same-row neighbours of the moved cells, 2,594 nets were routed again.

The ECO stage's detailed route, at 12 threads, took 73 min (28.9 GB at its
peak): its first round went over the whole die as a full route does::

  [INFO DRT-0199]   Number of violations = 6505.
  [INFO DRT-0199]   Number of violations = 529.
  [INFO DRT-0199]   Number of violations = 393.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.
