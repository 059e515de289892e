Cells after synthesis, flat timing against sign-off, and the tile's register paths
==================================================================================

This record reads the final databases of both levels and changes nothing in
the design. The tile's ECO database of ``tile-signoff-6`` (``<tile eco>/6_final.odb``) and the
cluster's eco5 database of ``cluster-route-8`` (``<eco5>/6_final.odb``) were
read with the outputs of their sign-off runs (``tile-signoff-6``,
``cluster-signoff-5``) and of the own flat timing in ``own-checks-6``.

Cells added after synthesis
---------------------------

``scripts/cell_classes.tcl`` compares a final database with the synthesized
netlist of its level by instance name. A cell under its synthesized name is
kept, resized or swapped to its scan flop. A new cell is classed by the leaf
of its name, and a new buffer or inverter whose input is on a net of the
``clk`` or ``tck`` tree is counted with the clock tree. Any other new cell is
unclassified, which fails the script. The cluster was compared with its
``1_2_yosys.v`` and, as a cross-check, with its ``1_synth.odb`` (the same
report). The tile's ``1_2_yosys.v`` has been rewritten by a later synthesis
since ``tile-signoff-6``, so the tile was compared with the ``1_synth.odb`` of
that run (26,146 cells)::

  make report-cells-tile CELLS_TILE_SYNTH=<tile base>/1_synth.odb CELLS_TILE_FINAL=<tile eco>/6_final.odb
  cell_classes katla_tile: 26146 synthesized, 27035 logic cells, 29829 physical only, 0 unclassified, ...
  make report-cells-cluster CELLS_CLUSTER_SYNTH=<cluster base>/1_2_yosys.v CELLS_CLUSTER_FINAL=<eco5>/6_final.odb
  cell_classes katla_cluster: 25009 synthesized, 31215 logic cells, 140380 physical only, 0 unclassified, ...
  make test-cell-classes
  cell_classes katla_tile: unclassified stray_buffer_1 (BUFx2_ASAP7_75t_L)
  cell_classes katla_tile: FAIL

.. list-table::
   :header-rows: 1

   * - class
     - tile cells
     - tile um2
     - cluster cells
     - cluster um2
   * - synthesized, unchanged
     - 19,612
     - 2,001.1
     - 16,948
     - 1,627.1
   * - synthesized, other master (threshold voltage only)
     - 112 (0)
     - 7.4
     - 723 (10)
     - 48.2
   * - scan flops swapped from DFFHQN to SDFH
     - 4,625
     - 1,685.8
     - 4,762
     - 1,737.2
   * - other scan cells (lockup latches, scan_out gates and buffers)
     - 49
     - 7.3
     - 25
     - 2.1
   * - clock tree
     - 1,177
     - 183.4
     - 1,347
     - 213.4
   * - design and timing repair
     - 797
     - 69.2
     - 3,919
     - 401.0
   * - hold repair
     - 663
     - 48.3
     - 3,491
     - 356.0
   * - logic cells
     - 27,035
     - 4,002.5
     - 31,215
     - 4,385.0
   * - synthesized cells removed
     - 1,797
     - 158.0
     - 2,552
     - 206.9
   * - physical only (taps, endcaps, fillers, decaps, ties)
     - 29,829
     - 2,427.4
     - 140,380
     - 29,009.4

The cluster's 25,009 synthesized cells hold its 24 macros, so its synthesized
logic is 24,985 cells, the figure that sign-off counts. The flow removed 2,552
of them (2,544 buffers, 7 ties and one inverter) and added 8,782, which gives
the 31,215 of the final database: 3,919 repair buffers (2,761 ``place``, 551
``wire``, 289 ``input``, 276 ``output``, 25 ``load_slew``, 14 ``rebuffer``, two
``split``, one ``clone``), 3,491 hold cells, 1,347 clock-tree cells (781
``clkbuf_``, 534 ``clkload``, 17 ``delaybuf_``, 5 ``tile_clk_buf_``, 3 ``_twin``
and 7 others on clock nets) and 25 scan cells. The 7 others are the wire
buffers ``wire9805`` to ``wire9809`` on ``clk`` and two clones of the inverter
``u_tap/_2302_`` on ``tck``. The tile's 27,035 logic cells and its 8 ties make
the 27,043 of ``tile-signoff-6``. The cluster's logic area with its ties
(4,393.2 um2) matches sign-off's cell area of 4,393.1 um2.

Only the tiles 2, 3, 4, 6 and 7 have a ``tile_clk_buf_`` on their clock pin
in eco5. Tiles 0 and 5 are driven by ``delaybuf_13_clk`` and ``delaybuf_8_clk``
of the builder, and tile 1 shares ``delaybuf_8_clk`` with tile 5.

Hold cells and the tiles' 40 ps
-------------------------------

Each hold cell's output was followed through combinational cells to the
register, macro and port pins behind it. Of the cluster's 3,491 hold cells,
299 reach an input pin of a tile, which is where the flow's 40 ps hold
uncertainty at the tiles' clock pins applies:

.. list-table::
   :header-rows: 1

   * - endpoints behind the hold cell
     - cells
     - um2
   * - tile input pins only
     - 159
     - 16.2
   * - tile input pins and other endpoints
     - 140
     - 14.3
   * - SRAM pins only
     - 883
     - 90.1
   * - SRAM pins and other endpoints
     - 61
     - 6.2
   * - scan inputs (SI) of the top's flops only
     - 1,008
     - 102.9
   * - register data pins and output ports
     - 1,240
     - 126.3

By tile pin, 121 of them reach ``in_data``, 86 ``halo_n_rx_data``, 53
``halo_s_rx_data``, 14 ``ctl_cfg_sel`` and 25 the other control and halo
pins. The SRAM group is mostly ``wd_in`` (785) and ``addr_in`` (123). The
tiles' margin therefore accounts for at most 299 cells and 30.5 um2, 8.6% of
the hold cells. This is a structural count. It names the endpoints that a
cell feeds, not the check that made repair insert it, and hold at the tile
pins without the 40 ps was not timed. Of the tile's own 663 hold cells, 367
feed SI pins alone and 296 feed data pins of its registers.

Flat timing against sign-off
----------------------------

Flat timing reads the path ``fab_tx_ready`` into ``u_cfg/state_q[3]`` at
+14.6 ps, sign-off at +33.5 ps. Every delay of the path agrees to 0.1 ps. The
whole difference is the clock arrival that the input delay is counted from.
Sign-off, ``cluster-signoff-5`` (func, SS)::

     0.4994 ^ clkbuf_leaf_371_clk_regs/Y (BUFx8_ASAP7_75t_L)
     0.5000 ^ halo_s_tx_data[38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1.0000 v input external delay
     ...
     0.0335   slack (MET)

Flat timing was run again at the slow corner in func on the layouts and SPEF
of ``cluster-signoff-5`` and ``tile-signoff-6``, in one sta session that
sourced ``scripts/flat_timing.tcl`` and then read the chosen reference
register, the clock sinks and this path (the queries are not kept in the
project)::

    518.7 ^ g_tile[1].u_tile/clkbuf_2_0__f_g_row[1].g_column[0].u_pe/g_entry[6].entry_clock/Y (BUFx8_ASAP7_75t_L)
    518.9 ^ g_tile[1].u_tile/g_row[1].g_column[0].u_pe/g_entry[6].entry[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   1018.9 v input external delay
     ...
     14.6   slack (MET)
  flat_timing func slow: setup 14.6 TNS 0.0 ps 0 violating, hold 12.5 TNS 0.0 ps 0 violating, ...

.. list-table::
   :header-rows: 1

   * - item (ps)
     - sign-off
     - flat
   * - reference register of the input delay
     - ``halo_s_tx_data[38]``, top
     - ``entry[26]`` of element (1,0), tile 1
   * - its late clock arrival
     - 500.0
     - 518.9
   * - input delay, data path after it
     - 500.0, 638.4
     - 500.0, 638.5
   * - capture clock at ``u_cfg/state_q[3]/CLK``
     - 480.8
     - 480.8
   * - uncertainty, reconvergence pessimism, setup time
     - 38.0, 0.0, 20.8
     - 38.0, 0.0, 20.8
   * - slack
     - +33.5
     - +14.6

The SDC places the fabric and halo budgets with ``at_mean_arrival clk``, which
takes the register nearest the mean clock arrival of the session. Sign-off
reads the tiles and SRAMs as macros, which the mean leaves out, so its mean is
470.0 ps over the 4,768 top registers. Flat timing has the tiles' netlists in place and
counts 41,976 sinks. The 37,192 tile registers have a mean of 488.2 ps, the 16
SRAM clock pins 490.0 ps and the same 4,768 top registers 470.0 ps, so the
mean is 486.1 ps and the nearest register is inside tile 1. In the flat
session ``halo_s_tx_data[38]`` reads 440.0 and 500.0 ps, as in sign-off, so
the clock itself agrees.

Every input and output delay of ``clk`` therefore sits 18.9 ps later in flat
timing. Inputs lose that much and outputs gain it (``fab_tx_data[48]`` reads
+416.9 ps in sign-off, +435.8 ps flat). The bist figures differ by the same
18.9 ps (+35.1 against +16.2 ps). Parasitics, derates, reconvergence
pessimism and the setup time are the same in both sessions. The path does not
enter a tile, so the views' setup times play no part in it. The 8.9 ps of eco3
and the shift at the fast corner were not examined. The flat figure for port
paths is not a second opinion of sign-off's until flat timing takes the
reference register from the top's registers alone, as sign-off does.

The tile's register paths
-------------------------

``scripts/report_reg2reg.tcl`` times the tile at SS in func with sign-off's
Liberty files, its SS parasitics and ``drivers.sdc`` and ``func.sdc``, and
reports the worst setup slack from a flop to a flop beside the paths into and
out of the 24 lockup latches::

  make report-reg2reg-tile REG2REG_ODB=<tile eco>/6_final.odb REG2REG_SPEF=<tile-signoff-6>/parasitics/SS.spef
  report_reg2reg katla_tile: setup flop to flop 96.3 ps, g_row[0].g_column[0].u_pe/second_phase_q$_DFF_P_/QN to g_row[0].g_column[0].u_pe/u_add/total_q[22]$_DFF_P_/D
  report_reg2reg katla_tile: setup into a latch 0.0 ps, scan_in[6] to scan_in_lockup_6/D
  report_reg2reg katla_tile: setup from a latch 451.5 ps, scan_in_lockup_0/Q to u_halo_south/g_half[19].half[7]$_DFF_P_/SI
  report_reg2reg katla_tile: setup any path 0.0 ps
  make test-reg2reg
  report_reg2reg katla_tile: no path from a flop to a flop
  report_reg2reg katla_tile: FAIL

.. list-table::
   :header-rows: 1

   * - tile, func, SS
     - setup slack
   * - flop to flop (element (0,0), adder)
     - +96.3 ps
   * - into a lockup latch (``scan_in[6]``, 175.2 ps borrowed of 602.7 ps)
     - 0.0 ps
   * - out of a lockup latch
     - +451.5 ps
   * - sign-off's worst (``tile-signoff-6``)
     - 0.0 ps

Sign-off's own endpoint list gives the same flop-to-flop path at 0.096282 ns.
The 0.0 of sign-off is the input budget of ``scan_in`` (625 ps) reaching the
open lockup latch, which borrows the time from the chain's first flop. Only
func at SS was run. The other modes and corners were not.
