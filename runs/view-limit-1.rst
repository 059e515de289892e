The flat capture miss, and a slew limit on the views' inputs
============================================================

Readings on the databases of ``make-signoff-3`` and a trial of the cluster's
flow to global routing with the changed views, before ``make-signoff-4``.

The miss
--------

The own flat timing check failed in ``make-signoff-3`` in capture mode at SS:
setup -1.0 ps from ``reset_stage2_n`` to the enable of
``g_tile[0].u_tile/g_row[0].g_column[0].u_pe/u_coefficient_gate/u_cell``.
Three sessions on that run's sign-off databases and SPEF (OpenROAD, one
thread) read the same path three ways:

.. list-table::
   :header-rows: 1

   * - reading
     - what it takes
     - slack
   * - the tile alone, capture SDC of the tile at SS
     - ``rst_n`` at the mean clock arrival plus 625 ps, driven by a
       ``BUFx4`` (15.2 ps of slew at the pin); pin to enable 356.7 ps
     - +36.1 ps
   * - the cluster with the tiles' views, capture at SS (as sign-off)
     - arrival at ``g_tile[0].u_tile/rst_n`` 1,075.2 ps with **164.1 ps** of
       slew; the view's setup constraint on ``rst_n``, 317.7 ps, a single
       value
     - +61.0 ps
   * - flat, both netlists with their SPEF (the own check)
     - the same arrival; pin to enable 395.7 ps: the first of the tile's hold
       buffers on its reset input takes 67.0 ps from the pin where the tile
       alone reads 30.8 ps
     - -1.0 ps

In capture, ``test_mode`` is high, so the tile's reset bypasses its own
reset register (``reset_n = test_mode ? rst_n : reset_stage_n``) and the
top's reset register reaches the clock gates' enables in one cycle; in func
the path ends at the tile's reset register, which is why func passes. The
cause of the 62 ps between the views and the flat reading is the view: the
timing model that OpenROAD writes has single-value setup and hold
constraints, found for a sharp edge, and no slew limit on its inputs. The
cluster's repairs therefore let the tiles' inputs go up to the top's own
limit: on the final database, 606 of the tiles' 1,064 input pins were over
100 ps at SS and 66 over 200 ps (``test_mode`` of tile 4 at 387.0 ps,
``in_data`` up to 296.9 ps). The first cell behind a pin slows by about 0.24
ps for each ps of input slew (36.2 ps over 149 ps here).

The change
----------

``scripts/views.tcl`` puts ``max_transition`` on every data input of the view
it writes, 120 ps (``VIEW_INPUT_MAX_TRANSITION`` in each level's Makefile;
clock inputs keep sign-off's clock-pin check): at the limit the view is at
most about 25 ps optimistic, within the tile's 36.1 ps on this path, and the
flat timing check reads what remains. The cluster's repairs then buffer those
nets, and sign-off's ``electrical`` check judges the tiles' inputs.

The trial
---------

The tile's final database of ``make-signoff-3`` (copied), its three views
written again (``views: max_transition 120 ps on 134 input pins``), and the
cluster's flow from synthesis to global routing on 14 threads with the files
of commit ``3f94d8c``:

.. list-table::
   :header-rows: 1

   * - stage
     - ``make-signoff-3``
     - trial
   * - placement repair
     - 271 buffers in 156 nets
     - 431 buffers in 281 nets
   * - tree stage, hold buffers
     - 1,701
     - 2,270 (2,253 in the trial of the clock net names, ``153b2d7``, on
       the old views: most of the change is that fix)
   * - global route, round 1
     - 274 slew violations, 381 long wires: 731 buffers; 61 hold buffers
     - 398 slew violations, 377 long wires: 774 buffers; 105 hold buffers
   * - global route, round 2
     - 53 buffers
     - 30 buffers, 4 hold buffers
   * - global route, end
     - setup +34.6 ps, hold +15.0 ps, no overflow, 12.8 min
     - setup +25.5 ps, hold +15.0 ps, no overflow, 21.0 min

On the trial's global-route database (placement estimate of the wires, capture
at SS), 8 tile inputs are over 84 ps (70% of the limit, the repair's aim), 2
over 100 ps and none over 120 ps; ``g_tile[4].u_tile/rst_n`` reads 68.2 ps.
The chains were stitched in another order (the timing-driven placement moved),
with the same lengths, so ``doc/scan_chains.rst`` and ``.json`` were written
again from the trial's placed database. The trial stopped at global routing;
the change is judged by ``make-signoff-4``.

The flat check's new form (four sessions side by side) was run once on
``make-signoff-3``'s capture mode and gave the same result (-1.0 ps at SS,
FAIL; FF pass).
