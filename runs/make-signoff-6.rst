make signoff from a clean checkout, sixth run, and the full-die spacing check
=============================================================================

``make signoff`` at commit ``860ea0e`` in a clone beside the working checkout,
``build/`` linked to an empty cache folder, the locked limits copied in, flows
on 14 threads, sign-off with ``--record``. No flow input changed since
``make-signoff-5``, and the run made the same layout: the same recorded
figures in every row of ``runs/signoff.csv`` and 122 markers in the cluster
ECO stage's route report. The extra runs below read this run's final GDS
files.

Steps
-----

Every step exited 0. Minutes, from ``build/signoff-status``
(``python3 scripts/run_times.py``):

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - ``tile-flow`` (synthesis to GDS, ECO stage, views) beside ``cluster-synth`` (0.6)
     - 31.5
   * - ``cluster-flow`` (detailed route stopped after 8 rounds, ECO stage, views) beside ``signoff-tile`` (11.0)
     - 107.0
   * - ``signoff-cluster`` (``-j 12``) beside the own checks (longest: scan shift 11.0, BIST netlist 6.5)
     - 29.5
   * - ``flat-timing``, ``bad-inputs``, ``ir-margin``, ``tile-reg2reg``, ``handoff`` side by side
     - 11.7 (bad inputs, the longest)

Wall time 10,803 s (3 h 0 min) from the start to the summary.

Verdicts::

  SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN cluster (not signed off): 27 passed; open: routing, lvs; not applicable: frozen, antenna, rebuilt, faults, record

The cluster's ``drc`` check passed: "the deck ran on 225 of the die's 1125
windows", 0 judged markers (829,247 in 21 rules that stock blocks break too,
not judged). The tile's ran on 36 of 70 windows, 0 judged markers. Routing
counts 128 items of the router's report at bank 1's second macro (sign-off's
``router_violations``), on V5 and V6 cut spacing, M5 and M6 end-of-line keep
out, and M4 and M5 end-of-line spacing among others; LVS 18 shorts; both
pending as before.

Spacing faults that the default draw does not reach
---------------------------------------------------

``signoff run signoff/cluster.toml --only drc --seed 28 --out
build/signoff/drc-seed28`` on this run's GDS, before the pending row
(849 s)::

  FAIL  drc          3 of 7 items passed, 849 s
        fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (216.59, 22.52) ..., (216.59, 22.51) ...
        fail rule/M6.S.2: 8 of 'Min. horizontal spacing between M6 : 40nm' at (212.68, 22.54) ..., (212.68, 21.52) ... and 5 more
        fail rule/V5.S.1-2-3: 11 of 'Min. spacing between V5 : 33nm' at (203.24, 34.86) ..., (203.39, 29.81) ..., (212.70, 22.77) ... and 8 more
        fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (214.32, 21.14) ...
        note: the deck ran on 225 of the die's 1125 windows; --seed draws others

The same command with the ``cluster:drc`` row in ``signoff/pending``
(``--out build/signoff/drc-seed28-6``, 878 s): the same four rules and
markers, now open::

  OPEN  drc          3 of 7 items passed, 878 s
  SIGNOFF PARTIAL cluster (not signed off): 0 passed; open: drc; not run: ...

A ``tool:`` row under a check that passes gives a note only ("nothing fails
under the pending row ... remove the row if its fault is mended"; tried on
the ``size`` check), so the default draw keeps the cluster OPEN, not FAIL.

``make check-metal-gaps-cluster`` (``scripts/check_metal_gaps.py`` over the
whole die, 4 min on one thread)::

  GAP M5 along at (216.588, 22.512) um: 10.00 nm over 24.00 nm, edges 24.00 and 24.00 nm, limit 40 nm
  GAP M6 along at (214.068, 20.688) um: 2.00 nm over 32.00 nm, edges 32.00 and 32.00 nm, limit 40 nm
  GAP M6 along at (212.820, 21.136) um: 2.00 nm over 32.00 nm, edges 32.00 and 32.00 nm, limit 40 nm
  GAP M6 along at (212.676, 21.520) um: 2.00 nm over 32.00 nm, edges 32.00 and 32.00 nm, limit 40 nm
  GAP M6 along at (212.676, 22.544) um: 2.00 nm over 32.00 nm, edges 32.00 and 32.00 nm, limit 40 nm
  GAP V5 cut to cut at (203.244, 34.864) um: 32.00 nm, limit 33 nm
  GAP V5 cut to cut at (203.388, 29.808) um: 32.00 nm, limit 33 nm
  GAP V5 cut to cut at (212.628, 22.288) um: 24.00 nm, limit 33 nm
  GAP V5 cut to cut at (212.676, 21.520) um: 24.00 nm, limit 33 nm
  GAP V5 cut to cut at (212.676, 22.544) um: 24.00 nm, limit 33 nm
  GAP V5 cut to cut at (212.700, 22.768) um: 32.00 nm, limit 33 nm
  GAP V5 cut to cut at (212.724, 22.352) um: 24.00 nm, limit 33 nm
  GAP V5 cut to cut at (212.820, 21.136) um: 24.00 nm, limit 33 nm
  GAP V5 cut to cut at (212.868, 21.136) um: 24.00 nm, limit 33 nm
  GAP V5 cut to cut at (214.068, 20.688) um: 24.00 nm, limit 33 nm
  GAP V5 cut to cut at (216.588, 22.512) um: 32.00 nm, limit 33 nm
  GAP V5 cut to cut at (217.020, 29.360) um: 32.00 nm, limit 33 nm
  GAP V6 cut to cut at (214.320, 21.136) um: 32.00 nm, limit 45 nm
  check_metal_gaps: FAIL 18 gaps below the kit's spacing in katla_cluster

No gap on M2, M3, M4 or M7, and no cut pair on V1 to V4 or V7. The M6 gaps are
between two via landing pads on one track, each overlapping the end of its own
net's wire (for example at 21.52 um: one pad ends at x 212.675 um, the next
begins at 212.677 um); the M5 gap is 10 nm between the ends of two pads. Every
gap lies in the router's marker area over bank 1's second macro, and the
window that ``--seed 28`` draws there gives the same places: 2 markers (one
pair of edges) for each M5 and M6 gap. Its 11 V5 markers are 11 of the 12 V5 cut
pairs; the pair at (217.020, 29.360) um has no marker in that run. ``make check-metal-gaps-tile``: PASS on M2 to
M6 and V1 to V5 (the tile routes up to M6), 28 s.

On a 20 by 8 um clip of the cluster's GDS around these places (x 205 to
225 um, y 18 to 26 um, flattened with KLayout's ``clip``), the flow's deck
(``klayout -b -r $FLOW_HOME/platforms/asap7/drc/asap7.lydrc``) gives the same
five M5 and M6 gaps and 9 V5 and 1 V6 markers, and the metal gap check the
same places. The flow's deck on the metal gap check's bad case
(``make test-metal-gaps``'s ``bad.gds``) gives no marker on M2 or M3, where
the case has a 25 nm M2 wire-end gap (limit 31 nm) and a 15 nm M3 side gap
(limit 18 nm); its M2 and M3 spacing rules skip every shape with an edge
under 36 nm or over 24 nm.

The flow's deck over the whole die was started on both final GDS files
(``klayout -b -r`` with the deck's own 8 threads). Both stayed in the deck's
front-end rules (``not_interacting`` at the deck's line 186) on about one
thread, the cluster's for 61 min with its memory at 18.7 GB and growing, the
tile's for 19 min at 8.4 GB, and both were stopped; they give no figure.

Bench runs on the same checkout
-------------------------------

With the tile bench's don't-care fields random outside their strobes
(commit ``16cfdc3``): ``signoff run signoff/tile.toml -j 3 --only
lock,design,bench,coverage,mutants --out build/signoff/tile-bench31``: bench
15 of 15, lines 100%, branches 99.1%, mutants 29 of 30 and 20 of 20, the
survivor ``rtl/katla_tile_ctl.sv:126`` as before. ``make bench-depths``:
depth 12 and depth 16 12 of 12 runs each; ``make test-bench-depths``: the
line-139 change fails 11 of 12 runs at depth 16 (``scripts/bench_depth.sh
8`` with the same sed case: 11 of 12 at depth 8).

What failed or was not checked
------------------------------

- The cluster breaks the kit's spacing in 18 places at bank 1's second macro
  (the metal gap check), the same area as the router's 122 markers; the
  layout was not changed for them. Pending: ``cluster:routing``,
  ``cluster:lvs`` and, as a ``tool:`` row, ``cluster:drc``.
- The sign-off ``drc`` check judges the deck's other rules on the drawn
  windows only; the flow's deck over the whole die did not finish (above).
- The metal gap check does not measure corner-to-corner spacing,
  tip-to-tip spacing on adjacent tracks, parallel run length, or the rule
  text's wider M2 and M3 spacing between short parallel edges.
