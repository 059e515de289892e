Hold at FF: the flow's routed figure against sign-off's
=======================================================

``make-signoff-2`` read hold +11.5 ps at FF on the routed cluster in the
flow's final report and its ECO stage, and sign-off read +4.5 ps on the same
database (``g_tile[1].u_tile`` to ``g_bank[1].u_bank/write_data_q[27]``).
This record finds the cause. It reads databases and changes no design file;
the fix it led to is commit ``153b2d7``.

What was read
-------------

- The flow's logs of ``make-signoff-2`` (``5_2_route``, ``6_report`` and
  ``6_eco`` of the cluster's base variant).
- Its routed database (``base/6_final.odb``) with the flow's SPEF
  (``base/6_final.spef``), and the ``named`` database (the same cells and
  wires, 45 nets renamed by ``scripts/unique_net_names.tcl``), which
  sign-off read.
- Sign-off's hold report of that database, ``timing/func/FF/hold.rpt``.

Each reading below ran in OpenROAD with the fast Liberty of the three
threshold voltages, the SRAM's view and the tile's fast view of the same run,
the flow's SDC of the database (``6_final.sdc``) and propagated clocks.

The flow's SPEF does not read back
----------------------------------

The final report and the ECO stage each print 1,001 warnings (the message
limit) on reading the flow's SPEF::

  [WARNING STA-1652] build/cluster/results/asap7/cluster/base/6_final.spef line 221046, pin clk_spine_root:19 not found.

The designed clock distribution (``flow/cluster/clock_tree.tcl`` and
``clock_balance.tcl``) named each buffer's output net after the buffer. In a
SPEF a node ``name:index`` of such a net reads as pin ``index`` of the
instance ``name``, which does not exist, so the spine's and the bands' nets
lose their wire nodes when the SPEF is read back. The flow's in-memory
estimates (placement, global route) do not pass through a SPEF and are not
touched.

Readings of the path
--------------------

.. list-table::
   :header-rows: 1

   * - reading
     - ``g_tile[1]`` clock pin
     - register clock pin (min)
     - hold slack
   * - sign-off (``named`` database, its own extraction)
     - 147.8 ps
     - 324.1 ps
     - +4.5 ps
   * - base database, flow SPEF read back
     - 80.7 ps
     - 226.1 ps
     - +32.1 ps
   * - ``named`` database, extracted again in the session
       (``define_process_corner``, ``extract_parasitics`` with the platform's
       rules, ``write_spef``, ``read_spef``)
     - 147.8 ps
     - 323.3 ps
     - +4.488 ps

With the nets renamed, the flow's own extraction gives sign-off's figure to
0.1 ps on this path: the whole gap is the SPEF's unreadable clock nets, which
put each spine buffer at about 13 ps (38.4 ps for the trunk with its wire).
The flow's routed hold (+11.5 ps) is another path's figure on the damaged
reading, and the ECO stage took its targets from that reading, so it could
not see the +4.5 ps path. The same reading of the ``named`` database lists
shift-path endpoints at +2.7 to +4.5 ps (``south_rx_data_q[20]/SI``,
``u_seq`` words) under the flow's SDC, where ``scan_en`` is free; sign-off,
with ``scan_en`` held per mode, read +4.5 ps at worst.

Fix and its trial
-----------------

Commit ``153b2d7`` names each designed buffer's output net with the suffix
``_net``. The cluster's clock-tree stage was run with it on the placement
of ``make-signoff-3`` (three threads): the same balance (top port registers
529.6 to 557.2 ps at SS, 287.7 to 303.0 ps at FF), 42,737 instances and
2,253 hold cells as that run's own tree stage, and no net named like an
instance (45 before). Not yet run: a route and final report with the fix,
where the flow's SPEF should read back without STA-1652.

What follows from it
--------------------

- Routed hold at FF on a correct reading is about +4.5 ps, under the ECO
  stage's 5 ps target, so with the fix the ECO stage will repair hold where
  it did not before, and each ECO edit costs a detailed route over the whole
  die (``cluster-eco-1``).
- The repair after global routing ends at +15.0 ps on its estimate
  (``cluster-grt-repair-1``, ``make-signoff-3``), 10.5 ps above the routed
  figure on this path. A hold margin of 20 ps in that stage was tried on the
  tree of ``make-signoff-2``'s rebuilt base (``GRT_HOLD_MARGIN=20``, not
  committed): the first round found 1,910 endpoints under 20 ps (61 under
  15 ps) and inserted about one buffer an iteration (1,420 after some
  minutes); it was stopped, as it would add some 1,900 buffers to the bands.
