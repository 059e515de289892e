Cluster ECO stage eco5: threshold voltage on the clock tree
===========================================================

The fourth ECO stage's database (``eco4``, ``cluster-route-7``) was signed
off in full first, and a fifth ECO stage on it became the cluster's final
database::

  signoff run signoff/cluster.toml -D variant=eco4 -j 6 --out build/signoff/cluster_eco4full
  make -f flow/cluster/Makefile eco5 NUM_CORES=8

Sign-off of eco4
----------------

The full run (78 min, not recorded in ``runs/signoff.csv``) ended SIGNOFF
OPEN with 28 checks passed, the same two open as on eco3::

  OPEN  electrical   21 of 25 items passed, 642 s
          fail slew/func/SS: 4 pins over; worst u_cfg/place6986/A 0.3491 ns (at most 0.32), hold12827/A 0.3265 ns (at most 0.32)
  PASS  slack        84 of 84 items passed, 649 s
  OPEN  clocks       29 of 32 items passed, 1254 s
          fail port_skew/func/SS/clk: 0.066368 ns (at most 0.0625), u_cfg/more_q$_DFFE_PP_/CLK at 0.5405, mean 0.4741; 24 of 569 port registers over
  PASS  drc          3 of 3 items passed, 4691 s
  figures: ... power_mw=190.68 period_ns=1.25 setup_slack_ns=0.035535 hold_slack_ns=0.002473 ...

The four slew pins sit behind drivers that have no larger size (the
OA211x2 ``u_cfg/_4067_`` and the delay cell ``hold13287``, an HB4xp67) and one
INVx4 just over the limit (``place7768/A``, 320.4 ps).

Where the port skew comes from
------------------------------

Read in OpenROAD sessions of their own on the eco4 database with sign-off's
SS and FF parasitics and the func SDC, the cluster's port registers of clk
(the own check's set, 577 registers) were clocked at 477.8 to 575.0 ps at
SS, mean 514.1 ps. Every register later than 530 ps hangs below
``clkbuf_3_1_0_clk_regs`` (780 sinks, 192 of them port registers at 532.3 to
575.0 ps). Its branches reach the configuration unit's corner over long M4
and M5 wires: 40 ps of wire between ``clkbuf_3_1_0`` and ``clkbuf_4_3_0``,
49 and 50 ps between ``clkbuf_6_10_0`` / ``clkbuf_6_11_0`` and the wire
buffers ``wire9807`` / ``wire9808``. The rest of the tree's port registers
lie between 477.8 and 509.1 ps.

Moving or resizing those buffers had made the corner later
(``cluster-route-7``). A buffer's SLVT twin has the same footprint and pins
and a shorter delay, so swapping the whole subtree needs no new wire. A probe
that swapped its 165 LVT buffers read the latest port register 575.0 to
549.2 ps and the mean 514.1 to 505.7 ps at SS; worst setup went from +35.5 to
+9.6 ps (paths into the unit, whose clock now comes earlier), and FF hold from
+2.5 to +8.3 ps. Swapping the leaves of the earliest port registers to RVT
narrowed the spread from the other side.

eco5
----

``flow/cluster/clock_eco5.tcl`` swaps every buffer below
``clkbuf_3_1_0_clk_regs`` and ``clkbuf_leaf_221_clk_regs`` to SLVT, then every
leaf buffer whose earliest port register comes more than 22 ps before the
mean to RVT. ``flow/cluster/slew_upsize.tcl`` takes the four pins of the eco4
sign-off by name (``SLEW_UPSIZE_PINS``) and gives a driver with no larger size
its SLVT flavour (``SLEW_UPSIZE_VT``). With ``ECO_KEEP_VT_SWAPS=1``,
``scripts/eco_routed.tcl`` keeps the place and the wires of a cell whose only
change is the threshold voltage of the same footprint and pin shapes::

  clock eco5: before, 567 port registers at 477.8 to 575.0 ps, mean 514.4 ps
  clock eco5: after 167 buffers to SLVT, 567 port registers at 477.8 to 545.5 ps, mean 505.8 ps
  clock eco5: after 10 leaf buffers to RVT, 567 port registers at 483.9 to 545.5 ps, mean 506.4 ps
  slew upsize: u_cfg/_4067_ OA211x2_ASAP7_75t_R to OA211x2_ASAP7_75t_SL, worst slew on its net 349.1 to 291.4 ps
  slew upsize: hold13287 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_SL, worst slew on its net 326.5 to 235.1 ps
  slew upsize: u_cfg/_3038_ INVx4_ASAP7_75t_R to INVx6_ASAP7_75t_R, worst slew on its net 320.4 to 275.2 ps
  worst slack max 9.6
  worst slack min 5.0
  [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0032] Inserted 8 hold buffers.
  worst slack min 10.0
  worst slack max 28.7
  eco: 178 cells changed threshold voltage only and keep their wires
  eco: 8 cells added, 3 resized or moved, 17 nets touched
  eco: 34 cells in a row within 1 um of a moved cell, 0 marker sources, 105 nets routed again
  [INFO DRT-0199]   Number of violations = 1181.
  [INFO DRT-0199]   Number of violations = 101.
  [INFO DRT-0199]   Number of violations = 80.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 0.

The stage took 90 minutes to the routed database (detailed routing at 8
threads, 26 GB), and 9 more for the final report and GDS. The session counts
567 port registers, since it leaves out the scan ports.

Result
------

The stage's own analysis read setup +28.7 ps and hold +10.0 ps after its
repairs. Sign-off of eco5 (``cluster-signoff-5``): SIGNOFF PASS, port skew
44.2 ps at SS (66.4 ps on eco4), 46.4 ps at TT, 49.7 ps at FF, and no pin
over the slew limit at any corner (4 at SS on eco4). The own port-register
check (spread from earliest to latest) read 63.8 ps at SS against 62.5 ps
(``own-checks-6``), so the RVT leaves narrowed it less than the session's
estimate (61.6 ps). The session counts 567 port registers, sign-off 569
and the own check 577; the three sets were not compared.
