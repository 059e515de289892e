Tile: scan_out gated by test_mode
=================================

The tiles' scan_out gates took scan_en, and through them scan_en reached the
next tile's input latch, which the cluster's sign-off failed in shift mode
(``cluster-signoff-2``, -635.1 ps; design review P5). The gates now take the
static test_mode: ``scripts/scan_out_gate.tcl`` takes the enable port from
``::scan_out_enable_port``, which the tile's stitch and ECO stage set to
test_mode, and moves an enable buffer found on another port. The ECO stage
ran again from the routed tile (``make -f flow/tile/Makefile eco``)::

  scan_out_gate: 0 AND gates added, 12 port buffers added, 12 enables moved to scan_out_enable_buffer, which is on test_mode
  eco: 39 cells added, 0 resized or moved, 42 nets touched
  eco: 113 cells in a row within 1 um of a moved cell, 0 marker sources, 303 nets routed again
  [INFO DRT-0199]   Number of violations = 1988.
  [INFO DRT-0199]   Number of violations = 785.
  [INFO DRT-0199]   Number of violations = 727.
  [INFO DRT-0199]   Number of violations = 14.
  [INFO DRT-0199]   Number of violations = 0.

(A first run of it stopped after its detailed route, because the ECO script
was rewritten in place while it ran; see ``cluster-route-6``.) In the new
views the arcs into scan_out come from clk and test_mode, and none from
scan_en.

Capture mode
------------

With test_mode high in capture, scan_out now carries the chain's last
lockup latch, which opens on the falling edge. At the old budget (50% of the
1.25 ns period) the path read -170.3 ps at SS (the views' SPEF, own STA run).
The tile's capture SDC gives scan_out 20% of the period, and
``signoff/tile.toml`` bars outputs not named otherwise (scan_out alone) at
20%, with 40% kept for scan_out in shift; the path then reads +207.2 ps. The
next tile's input latch takes the hop in the cluster's sign-off, through the
views, at a full period.

First sign-off
--------------

``signoff run signoff/tile.toml -j 4 --record`` on that database was stopped
after its timing checks, which failed on one endpoint::

  FAIL  slack        42 of 45 items passed, 933 s
          fail hold/shift/SS: -0.017294 ns (at least 0), scan_en to u_halo_north/g_word[0].buffer_word[1]$_DFF_P_/SE; 1 of 14139 endpoints miss, by 0.01729 ns in all
          fail hold/shift/TT: -0.010753 ns (at least 0), ...
          fail hold/shift/FF: -0.006643 ns (at least 0), ...

Its other finished checks passed (lock, placement, size, structure, design,
lvs, equiv, grid, routing, crossings, parasitics, electrical, corners,
coverage, bench, power); DRC, sdc, clocks and the rest had not run. The
enable buffer left the scan_en port's net, which made scan_en faster at the
SE pins. The ECO stage had read this endpoint as met because it read its
SDC before the wires' SPEF: the SDC's port budgets count from the register
nearest the mean clock arrival, which it picks when read, and without wires
it picked another one. The ECO script now reads the SPEF first, and the ECO
stage ran again.

Second ECO and sign-off
-----------------------

A second run of the ECO stage with the SPEF read first still read that
endpoint as met (the routed SPEF holds the scan_en net as it was before the
move) and was stopped before its detailed route. The ECO setup
(``flow/tile/eco_setup.tcl``) now puts a delay cell (``HB1xp67``) between
the scan_en port and its input buffer, which delays every SE pin; scan_en has
half the shift period for setup and is held by case analysis in the other
modes. The third run::

  scan_out_gate: 0 AND gates added, 12 port buffers added, 12 enables moved to scan_out_enable_buffer, which is on test_mode
  eco_setup: scan_en_hold_delay between scan_en and input139
  eco: 33 cells added, 2 resized or moved, 39 nets touched
  eco: 107 cells in a row within 1 um of a moved cell, 0 marker sources, 285 nets routed again
  [INFO DRT-0199]   Number of violations = 0.

Own checks on this database (``build/own_tile_r3``): floorplan and scan rules
pass (12 chains of 385 to 386 flops), SLVT 26.8%, four-state reset pass (19
outputs), scan shift pass through all 12 chains, port registers pass at every
corner and mode (31.3 ps at the slow corner).

``signoff run signoff/tile.toml -j 5 --record`` on it (25 min, beside the
cluster's sign-off)::

  PASS  slack        45 of 45 items passed, 192 s
  PASS  clocks       15 of 15 items passed, 1036 s
  PASS  sdc          29 of 29 items passed, 1037 s
  PASS  drc          3 of 3 items passed, 1513 s
  SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile-signoff-5``
     - this run
   * - hold, worst mode and corner
     - +5.0 ps
     - +5.7 ps (FF; +11.5 ps at SS)
   * - setup
     - met
     - met
   * - power at the sweep, static drop
     - 9.79 mW, 0.095%
     - 9.79 mW, 0.095%
   * - utilization, cell area
     - 62.7%, 4,003.3 um2
     - 62.7%, 4,002.9 um2
   * - clock skew, port skew, clock-pin slew
     - 34.8, 21.0, 18.5 ps
     - 34.8, 21.0, 18.6 ps

The sdc check passed the capture budget of 20% for scan_out. These are the
views and the GDS that the cluster's sign-off after ``cluster-route-6``
read.
