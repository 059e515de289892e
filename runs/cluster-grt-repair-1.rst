Cluster repair after global routing, with the wire limit
=========================================================

The global-route stage (``do-5_1_grt``) of the cluster was run twice on
copies of ``cluster-density-1``'s tree (``4_cts.odb``, the final tile views of
``make-signoff-1``), four threads at nice 10, with the repair hook
``flow/cluster/grt_repair.tcl`` changed as found in ``cluster-eco-1``: design
repair with ``-max_wire_length 150`` (the flow's ``MAX_WIRE_LENGTH``, which no
flow script passed) and setup repair to a 20 ps margin.

.. list-table::
   :header-rows: 1

   * - run
     - design repair
     - setup after its repair (estimate)
     - after legalization and the router's update
   * - ``cluster-density-1`` (no wire limit, margin 0)
     - 149 slew violations; 271 buffers
     - met
     - setup -5.8 ps, TNS -9.8 ps, hold +14.7 ps, 2 slew violators (332.2 ps)
   * - first run, one round
     - 149 slew violations, 381 long wires; 563 buffers in 387 nets
     - +32.8 ps
     - setup -10.6 ps, TNS -48.3 ps, hold +14.7 ps, 1 slew violator
       (``u_cfg/_4556_/A2``, 361.7 ps)
   * - second run, on the first run's database (a fresh global route, then
       two rounds)
     - round 1: 2 slew violations, 54 long wires, 58 buffers; round 2: 9 long
       wires, 9 buffers
     - round 1: 10 endpoints repaired; round 2: 11
     - setup +56.8 ps, TNS 0, hold +15.0 ps, no slew or capacitance violator

The first run's worst path after legalization is the configuration unit's
read-back (``u_cfg/tile_q[2]`` to ``u_cfg/beat_q[9]``, two crossings of the
die over repeaters); the repair had met it with 32.8 ps to spare before the
563 repeaters were legalized, some of them placed over tiles and macros by
the repair. A second round of repair on the legal placement then has real
positions to work with. The same database read setup +12.7 ps and hold
+3.2 ps under a fresh global route, against -10.6 and +14.7 ps under the
first run's incremental update: the global route's estimate itself moves by
about 20 ps between the two.

The hook now runs two rounds (commit ``6a9eb30``), and the cluster's ECO
stage repairs setup only where setup fails or design repair changed the
netlist. ``make-signoff-2`` is the first full run with them. The stage took
18.8 min (first run) and 11.1 min (second run) beside other work.

Third run: a 30% slew margin
----------------------------

After ``make-signoff-2`` (seven routed nets at 333 to 341 ps over the 320 ps
limit, which this stage's estimate had put at 261 to 281 ps), the stage was
run once more on the same tree (``cluster-density-1``'s, which starts the
stage at the same figures as ``make-signoff-2``'s: setup -180.4 ps, hold
+9.8 ps) with design repair 30% under the slew limit (``GRT_SLEW_MARGIN``),
four threads, 18.7 min beside a CI run:

.. list-table::
   :header-rows: 1

   * - round
     - design repair
     - after the round
   * - 1
     - 731 buffers in 436 nets (563 in 387 at 10%)
     - setup +12.1 ps, hold +15.0 ps
   * - 2
     - 5 slew violations, 49 long wires; 53 buffers
     - setup +34.6 ps at SS, TNS 0, hold +15.0 ps at FF, no slew or
       capacitance violator, no overflow

Against the 10% margin of ``make-signoff-2`` (setup +43.1 ps, hold +11.2
ps), hold gains 3.8 ps and setup keeps 34.6 ps. The routed figures at this
margin are not measured: no detailed route ran on it.
