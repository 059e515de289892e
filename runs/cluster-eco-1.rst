Cluster ECO stage on the routed database of cluster-density-1
==============================================================

The cluster's ECO stage (``make -f flow/cluster/Makefile eco``, the query-driven
stage of ``scripts/eco_routed.tcl``) was run once at commit ``8b77771`` on the
routed database of ``cluster-density-1`` (placement density 0.35, the final
tile views of ``make-signoff-1``), on six threads at nice 19 beside
``make-signoff-2``'s tile flow. It was the first time the stage ran on a
cluster of the current flow. It was stopped during its detailed route, so it
gives no routed figures after the ECO.

What the stage read and changed
-------------------------------

On the routed wires (the flow's SPEF at both corners, ``flow.sdc``):

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - before the edits
     - setup -28.1 ps (SS), hold +12.0 ps (FF)
     - -
   * - design repair, 5% under the limits
     - 22 slew violations; 15 buffers in 22 nets, 3 cells resized
     - 14 s
   * - setup repair, 25 ps margin
     - 20 endpoints, all ``u_cfg/beat_q[*]``; 6 cells resized (1 up, 5 threshold voltage)
     - 13 s
   * - hold repair, 5 ps
     - no hold violation
     - -
   * - after the repairs (new nets without wires)
     - setup +29.0 ps, hold +12.0 ps
     - -
   * - hold cells more than 30 um from their one load
     - 0 of 2,314
     - -
   * - nets routed again
     - 45 touched, 112 with the cells in a row within 1 um of a moved cell
     - -

Detailed route of the ECO
-------------------------

With 112 nets unrouted in a routed die, the router's first round still worked
over the whole die: 62.0 min on six threads (5 h 52 min of CPU, as much as a
first round on an empty die) and 1,605 markers after it; the second round was
at 80% with 720 markers after about 40 min when the stage was stopped
(its threads were at nice 19 beside the tile's detailed route on 14 threads,
so these times are long by an unknown factor). A further test on the tile's
final database (a ``detailed_route`` call in a fresh session on a clean
routed tile, two threads) showed no quick pass either: its first round had not
reached 10% after 9 min, which is what a full round takes on two threads. It
was stopped there, so whether the router redraws a clean database in full is
not established.

What it showed
--------------

- The ECO stage's repairs work on the routed cluster: the read-back paths into
  the configuration unit and the slew misses are what it finds, and it finds
  them in under a minute.
- Any edit costs a redraw of the whole die by the router, about as long as the
  first detailed route. A routed cluster that needs no edit is therefore the
  aim of the flow before routing.
- The worst slew (526.5 ps at ``u_cfg/_4449_/A2``, read with OpenSTA on the
  routed database) sits on a net of 176 um from a ``BUFx3`` in the north band
  to the configuration unit in the south band. That net is 176 um from the
  placement on: the flow's design repairs had no wire limit, since
  ``MAX_WIRE_LENGTH`` in the cluster's configuration reaches no flow script.
  On the tree's database ``repair_design -max_wire_length 150`` puts
  repeaters for these nets at y = 126 um, the channel between the tile rows
  (168 long wires, 266 buffers).

These led to commit ``6a9eb30`` (``cluster-grt-repair-1``).
