Tile signed off
===============

The ECO stage ran again on the routed tile of ``tile-signoff-3``, with the
scan_out gates fed from a ``BUFx4`` of their own beside the scan_out pins
(``make -f flow/tile/Makefile -o final views NUM_CORES=10``, 1 h)::

  scan_out_gate: 0 AND gates added, 12 port buffers added, 12 enables moved to scan_out_enable_buffer
  eco: 39 cells added, 0 resized, 41 nets touched
  eco: 113 cells in a row within 1 um of a moved cell, 0 marker sources, 302 nets routed again
  [INFO DRT-0199]   Number of violations = 2009.
  [INFO DRT-0199]   Number of violations = 774.
  [INFO DRT-0199]   Number of violations = 724.
  [INFO DRT-0199]   Number of violations = 12.
  [INFO DRT-0199]   Number of violations = 0.

The final report read +50.5 ps setup and +2.9 ps hold (the first ECO
database of ``tile-signoff-4`` read -16.9 ps hold there). The abstract is
unchanged (empty ``diff`` against the LEF the cluster was routed on).

A first sign-off run of this database failed only on the two pending rows
of ``tile-signoff-4``, under which nothing failed any more. With them
removed (``signoff run signoff/tile.toml -j 14 --record``, 8.5 min)::

  PASS  drc          3 of 3 items passed, 499 s
  SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile-signoff-4``
     - this run
   * - hold, worst mode and corner
     - -14.2 ps (shift, SS)
     - +5.0 ps
   * - pins over the slew limit (SS)
     - 28
     - 0
   * - setup
     - met
     - met
   * - power at the sweep, static drop
     - 9.79 mW, 0.095%
     - 9.79 mW, 0.095%
   * - utilization, cell area
     - 62.7%, 4,003.2 um2
     - 62.7%, 4,003.3 um2
   * - clock skew, port skew, clock-pin slew
     - 34.7, 20.9, 18.5 ps
     - 34.8, 21.0, 18.5 ps
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The own checks on this database passed: floorplan and scan rules (12 chains
of 385 to 386 flops), four-state reset (19 outputs known), and scan shift
through all 12 chains. The port-register skew and SLVT checks were not run
again on it. The cluster has not been signed off with these views: its
sign-off (``cluster-signoff-1``) used the views of ``tile-signoff-3``, whose
abstract is the same.
