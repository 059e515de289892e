Cluster ECO stages eco2 to eco4 on the routed database
======================================================

The ECO database of ``cluster-route-6`` (variant ``eco``) went through three
more ECO stages, each on the routed database before it and its SPEF, each
routed and extracted as a variant of its own::

  make -f flow/cluster/Makefile eco2 NUM_CORES=10
  make -f flow/cluster/Makefile eco3 NUM_CORES=10
  make -f flow/cluster/Makefile eco4 NUM_CORES=10

What the ECO database of cluster-route-6 showed
-----------------------------------------------

Read with the flow's Liberty files, the variant's SPEF at both corners and
the flow SDC, in OpenROAD sessions of their own before any change:

- Hold into tile 4 (flat -20.7 ps at FF, ``own-checks-4``) read -20.0 ps
  with the flow's 40 ps uncertainty at the tile's clock pin, so the ECO's
  hold repair had not stopped short: it had read +10.0 ps. Tile 4's clock pin
  was 29.4 ps later in the ECO database than in the clock ECO's
  (``eco_clock``), because its net ``clknet_leaf_0_clk`` had been routed
  again as a neighbour of a new cell (wire 48.3 to 60.5 fF). Design review
  P7.
- That net drives the clock pins of tiles 4 and 6 (on their west edges, at
  x = 12 and 230 um) from one BUFx8 at (119, 146) um, about 340 um of wire,
  mostly M4 to M6 (M3 58 um): 428.3 and 400.9 ps of slew at SS at the pins,
  130 to 155 ps at tiles 2, 3 and 7. The tile's views take a sharp edge
  (their hold and setup times are scalars). Design review P8.
- The latest port registers (port skew): the configuration unit's corner at
  x 190 to 227, y 0 to 20 um. ``clkbuf_4_3_0_clk_regs`` stood beside its
  driver in the central channel and drove three buffers 137 um away (182 ps
  of slew at them); ``wire9807`` stood among its eight leaves and took its
  input over 188 um (55 ps of wire). ``u_cfg/more_q`` was +68.4 ps from the
  mean at SS on the flow's SPEF (sign-off: +73.0 ps).
- ``g_bank[0].u_bank/ctl_cfg`` stood 44 um from its leaf buffer, which also
  drives an SRAM clock pin (25 fF): 77 ps of clock-pin slew at TT.

eco2: clock moves, design repair on the SPEF
--------------------------------------------

``flow/cluster/clock_eco2.tcl`` moves tree buffers that clock a port
register later than the mean plus 45 ps to the middle of a stretched stage
(input and output wire over 100 um together, the longer over twice the
shorter), and the registers over 40 um from their clock buffer beside it. A
first version, which judged every tree buffer, moved 14 buffers (the root
among them) and 22 registers; it was caught in a dry run and narrowed. The
moved buffers' nets took derates for the repairs, to span the old and the
expected new wires. The ECO stage now keeps the wires of a neighbour's clock
net over 50 um long::

  clock eco2: 587 port registers, mean clock arrival 513.7, 90 later than 558.7; 42 tree buffers clock them
  clock eco2: wire9807 (8 loads) moves to (163.7, 42.6): input wire 187.9 to 117.8 um, output wire 10.4 to 79.8 um
  clock eco2: clkbuf_4_3_0_clk_regs (3 loads) moves to (149.5, 42.8): input wire 5.2 to 97.6 um, output wire 137.3 to 35.6 um
  clock eco2: clkbuf_6_58_0_clk_regs_twin (4 loads) moves to (387.4, 124.4): input wire 132.4 to 103.3 um, output wire 0.1 to 29.3 um
  clock eco2: register g_bank\[0\].u_bank/ctl_cfg$_SDFF_PP0_ moves beside its clock buffer clkbuf_leaf_532_clk_regs, 44.2 um away
  [INFO RSZ-0034] Found 20 slew violations.
  [INFO RSZ-0038] Inserted 21 buffers in 35 nets.
  [INFO RSZ-0032] Inserted 189 hold buffers.
  worst slack min 10.0
  worst slack max 25.6
  eco: 210 cells added, 12 resized or moved, 253 nets touched
  eco: 3 clock nets of neighbours over 50 um kept their wires
  eco: 645 cells in a row within 1 um of a moved cell, 0 marker sources, 1423 nets routed again
  [INFO DRT-0199]   Number of violations = 5399.
  [INFO DRT-0199]   Number of violations = 329.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 0.

The tiles' clock pins kept their slew (tile 4 429.5 ps, tile 6 396.2 ps at
SS): their net kept its wires. Sign-off of eco2, ``--only
slack,electrical,clocks`` with a folder of its own (``signoff run
signoff/cluster.toml -D variant=eco2 --only slack,electrical,clocks -j 4
--out build/signoff/cluster_eco2``)::

  OPEN  electrical   17 of 25 items passed, 461 s
          fail slew/func/SS: 19 pins over; worst u_cfg/_3604_/B2 0.4948 ns (at most 0.32), u_cfg/hold13426/Y 0.4897 ns (at most 0.32)
          fail slew/func/TT: 8 pins over; worst u_cfg/_5409_/B 0.3464 ns (at most 0.32), u_cfg/_5410_/B 0.3463 ns (at most 0.32)
  FAIL  slack        77 of 84 items passed, 463 s
          fail setup/func/SS: -0.013498 ns (at least 0), fab_tx_ready to u_cfg/state_q[3]$_SDFFE_PN0P_/D; 13 of 12113 endpoints miss, by 0.09954 ns in all
          fail hold/func/FF: -0.006605 ns (at least 0), fab_rx_data[56] to u_cfg/beat_q[56]$_DFFE_PP_/D; 8 of 12085 endpoints miss, by 0.03397 ns in all
  OPEN  clocks       23 of 32 items passed, 1027 s
          fail port_skew/func/SS/clk: 0.094846 ns (at most 0.0625), u_cfg/fab_tx_data[118]$_SDFFE_PP0P_/CLK at 0.5681, mean 0.4733; 81 of 569 port registers over

The clock-pin slew at TT passed (``ctl_cfg`` beside its leaf). The port skew
got worse, 73.0 to 94.8 ps: ``wire9807`` in the middle of its span left its
eight leaves 60 to 100 um of output wire, which took 80 to 100 ps where the
halved input wire had saved about 20 (the wires are mostly M4 and M5, about
20 ohm/um, and the split did not halve their delay). The configuration
unit's port paths then missed by up to 13.5 ps (setup, fab_tx_ready into the
unit's state register, whose clock came earlier with
``clkbuf_4_3_0_clk_regs``) and 6.6 ps (hold, fab_rx_data into the unit's
beat registers, whose clock came later). Slew: 19 pins at SS, now behind the
new hold cells (``hold13426``), design review P9.

eco3: wire9807 back, buffers at the tiles' clock pins
-----------------------------------------------------

``flow/cluster/clock_eco3.tcl`` moves ``wire9807`` back beside its loads,
with derates on its nets that span the old and the new wires;
``flow/cluster/tile_clock.tcl`` puts a BUFx12 beside each tile clock pin
with over 100 ps of slew at SS, and carries the routed net's reduced model
(``sta::find_pi_elmore``, ``sta::find_elmore``, then ``set_pi_model``,
``set_elmore``) to the buffer's input, so that the repairs read the buffer's
input edge as the pin's was (a probe without it read the buffer's input at
the driver's arrival, 141 ps early)::

  clock eco3: wire9807 (8 loads) moves beside clkbuf_leaf_443_clk_regs, from (163.1, 42.7) to (196.2, 4.9)
  tile clock: g_tile[2].u_tile clock pin slew 155.4 ps at 297.8 ps; tile_clk_buf_213512 at (227.1, 84.9) now drives it: 22.3 ps of slew at 351.1 ps
  tile clock: g_tile[3].u_tile clock pin slew 132.4 ps at 283.9 ps; tile_clk_buf_313513 at (336.1, 84.9) now drives it: 21.1 ps of slew at 334.1 ps
  tile clock: g_tile[4].u_tile clock pin slew 429.5 ps at 319.4 ps; tile_clk_buf_413514 at (9.1, 166.7) now drives it: 33.6 ps of slew at 395.2 ps
  tile clock: g_tile[6].u_tile clock pin slew 396.2 ps at 306.4 ps; tile_clk_buf_613515 at (227.1, 166.7) now drives it: 32.2 ps of slew at 379.4 ps
  tile clock: g_tile[7].u_tile clock pin slew 138.1 ps at 287.5 ps; tile_clk_buf_713516 at (336.1, 166.7) now drives it: 21.4 ps of slew at 338.6 ps
  worst slack max -45.8
  worst slack min -21.5
  [INFO RSZ-0038] Inserted 4 buffers in 15 nets.
  [INFO RSZ-0051] Resized 10 instances: 2 up, 0 up match, 0 down, 8 VT
  [INFO RSZ-0032] Inserted 183 hold buffers.
  worst slack min 10.0
  worst slack max 29.0
  eco: 192 cells added, 10 resized or moved, 209 nets touched
  eco: 1 clock nets of neighbours over 50 um kept their wires
  eco: 394 cells in a row within 1 um of a moved cell, 0 marker sources, 866 nets routed again
  [INFO DRT-0199]   Number of violations = 2776.
  [INFO DRT-0199]   Number of violations = 191.
  [INFO DRT-0199]   Number of violations = 138.
  [INFO DRT-0199]   Number of violations = 0.

The worst setup before the repairs (-45.8 ps) is the flow SDC's path from
the test-mode synchronizer into tile 0's test_mode pin, which sign-off's
modes hold by case analysis; design repair and setup repair took it to
+29.0 ps. The stage took 88 min at 10 threads (12:19 to the GDS), nearly all
of it in the detailed route.

On the routed eco3 database (flow Liberty files, its SPEF, flow SDC) the
tiles' clock pins read 21 to 34 ps of slew at SS where they had read 130 to
430 ps. Sign-off of eco3 is ``cluster-signoff-4``; the own checks on it are
``own-checks-5`` (flat timing passes in every mode at both corners).

eco4: stronger drivers for the slew misses, hold cells at their loads
---------------------------------------------------------------------

The sixteen pins over the slew limit on eco3 were, but for one, the same
pins as on the ECO database of ``cluster-route-6``: long routed nets driven by
a BUFx2, a BUFx3 or an INVx2 to INVx4, most of them wire buffers made by an
earlier stage's design repair. Each stage's design repair had found them and
buffered them again, and read its new nets without wires. The fourth stage
upsizes those drivers on their routed nets first
(``flow/cluster/slew_upsize.tcl``; a cell swap keeps the net's parasitics),
moves every hold cell whose one load stands over 30 um away beside it
(``ECO_HOLD_AT_LOAD_UM``), and makes ``clkbuf_6_10_0_clk_regs``, which drives
the 188 um wire to ``wire9807``, a BUFx24 (``flow/cluster/clock_eco4.tcl``).
A dry run on eco3 read::

  slew upsize: u_cfg/wire12749 BUFx2_ASAP7_75t_L to BUFx10_ASAP7_75t_L, worst slew on its net 408.4 to 279.1 ps
  slew upsize: g_bank[7].u_bank/_1894_ INVx2_ASAP7_75t_R to INVx5_ASAP7_75t_R, worst slew on its net 403.6 to 268.3 ps
  slew upsize: wire13517 BUFx2_ASAP7_75t_L to BUFx24_ASAP7_75t_L, worst slew on its net 380.9 to 282.1 ps
  ...
  slew upsize: u_cfg/_4067_/Y is a OA211x2_ASAP7_75t_R, left to design repair
  slew upsize: 12 drivers upsized

and then one pin over the limit (``u_cfg/place6986/A``, 352.2 ps, behind the
OA211x2). The first start of the stage routed every net again: the slew
script named a counter ``pins``, which is also the name under which the ECO
script kept the netlist before the edits, so that every net counted as
touched (``eco: 71 cells added, 78 resized or moved, 33097 nets touched``).
It was stopped in the detailed route, the ECO script now keeps its snapshot
in names of its own, and the second start read::

  clock eco4: clkbuf_6_10_0_clk_regs from BUFx12_ASAP7_75t_L to BUFx24_ASAP7_75t_L; its loads' clock 490.7 to 487.4 ps at the slow corner (latest)
  slew upsize: 16 pins over the limit at the slow corner, 13 drivers
  slew upsize: 12 drivers upsized
  [INFO RSZ-0034] Found 1 slew violations.
  [INFO RSZ-0032] Inserted 71 hold buffers.
  worst slack min 10.0
  worst slack max 29.4
  eco: 65 of 3483 hold cells moved beside their one load, which stood over 30 um away
  eco: 71 cells added, 78 resized or moved, 225 nets touched
  eco: 5 clock nets of neighbours over 50 um kept their wires
  eco: 434 cells in a row within 1 um of a moved cell, 0 marker sources, 883 nets routed again
  [INFO DRT-0199]   Number of violations = 3781.
  [INFO DRT-0199]   Number of violations = 174.
  [INFO DRT-0199]   Number of violations = 130.
  [INFO DRT-0199]   Number of violations = 0.

The second start took 93 min at 8 threads, beside the eco3 sign-off. Its
sign-off, three checks in a folder of their own (``signoff run
signoff/cluster.toml -D variant=eco4 --only slack,electrical,clocks -j 12
--out build/signoff/cluster_eco4``)::

  OPEN  electrical   21 of 25 items passed, 174 s
          fail slew/func/SS: 4 pins over; worst u_cfg/place6986/A 0.3491 ns (at most 0.32), hold12827/A 0.3265 ns (at most 0.32)
  PASS  slack        84 of 84 items passed, 175 s
  OPEN  clocks       29 of 32 items passed, 459 s
          fail port_skew/func/SS/clk: 0.066368 ns (at most 0.0625), u_cfg/more_q$_DFFE_PP_/CLK at 0.5405, mean 0.4741; 24 of 569 port registers over
  SIGNOFF PARTIAL cluster (not signed off): 1 passed; open: clocks, electrical

Against eco3: 4 pins over the slew limit at SS and none at TT or FF (16, 7
and 1), slack still met in every mode, port skew 66.4 ps (66.2). The worst
pin is the one behind the OA211x2 that the slew script leaves to design
repair; the BUFx24 on the clock wire to ``wire9807`` did not move the port
skew, whose latest registers hang on the other branch
(``clkbuf_4_3_0_clk_regs``, ``wire9806``). eco4 has had only these three
checks; the rest of sign-off and the own checks were not run on it, and the
final database stays eco3.

A probe on eco3 read the port registers' clock (mean and latest about the
mean, slow corner, flow files) with single buffers of the late branch
resized: ``clkbuf_3_1_0_clk_regs``, ``clkbuf_4_3_0_clk_regs``, ``wire9806``
and ``clkbuf_6_14_0_clk_regs`` larger, or ``wire9806``,
``clkbuf_6_13_0_clk_regs`` and ``clkbuf_6_14_0_clk_regs`` smaller, each read
the latest register later (+62.8 to +87.4 ps against +60.6 ps): the branch's
delay is in its wires, and a larger buffer loads the long wire before it.
