Katla cluster integration
=========================

``katla_cluster`` is a hardened ASAP7 block for 800 MHz at the slow corner. The
chip places it 48 times. Each copy holds eight placements of the hardened
``katla_tile``, sixteen ``fakeram_256x64`` macros and the top's own logic, and
both levels are delivered as views. The views are written from the final
databases of both levels after their ECO stage in run ``make-signoff-3``,
which rebuilt both from a clean checkout and signed both off (SIGNOFF PASS).
Ports, packets and registers are specified in the
Katla cluster interface document, and the schedule behind them in the Katla
stencil cluster specification.

The cluster's clock is drawn from the floorplan (the specification, Clock
distribution): a spine drives each tile's clock pin, and the top's registers
hang on eight band taps balanced to the tiles. The figures below are those of
``make-signoff-3`` unless a row names another run.

The scripts changed after that run (the views' input slew limit below, and
the designed clock nets' names). Their first run, ``make-signoff-4``, signed
off the tile with the same figures but not the cluster: setup -10.5 ps at SS
on two configuration-unit paths, and 2 tile inputs over the new limit. Views
built from the current commit are therefore not signed off; the figures of
this document stay those of ``make-signoff-3`` until a run signs the cluster
off again.

The cluster layout of the current commit (``make-signoff-5`` and its clean
rebuild ``make-signoff-6``) is not fit to deliver: besides the router's 122
markers at bank 1's second macro, its GDS breaks the kit's metal and via
spacing there in 18 places (the project's metal gap check over the whole die;
the sign-off ``drc`` check samples windows and passes on its default draw).
The metal gap check did not exist when ``make-signoff-3`` ran, and its GDS
was not measured by it.

Figures that involve the macros rest on the platform's ``fakeram_256x64``
views, which have a typical corner only and no power model, and are marked
*(estimate)*. Every timing figure of the cluster level is such a figure,
because the macros' clock pins load the register tree and their arcs are
the typical ones at every corner. The tile's figures are not.

Outline
-------

Both levels are LEF blocks with their origin at the lower left corner, and
both LEF abstracts block every routing layer they use over the whole outline.

=========  ===========================  ===========  ====================  ======================
level      die (um)                     area (um2)   routing               supply pins
=========  ===========================  ===========  ====================  ======================
tile       97.038 by 69.930             6,785.9      M1 to M6              ``VDD``, ``VSS`` on M6
cluster    448.032 by 243.648           109,162.1    signals M2 to M7      ``VDD``, ``VSS`` on M1
                                                     and power on M8, M9   to M9
=========  ===========================  ===========  ====================  ======================

The chip can route no signal over a cluster. The eight tiles are placed in R0 in
two rows of four, with channels of 11.970 um between tiles and at the east
edge, 12.000 um at the west edge and 11.862 um between the rows. The south
band below the tiles is 45.888 um high and the north band 46.038 um.

=====  ======  ==================
tile   row     origin (um)
=====  ======  ==================
0 - 3  south   x 12.000, 121.008, 230.016, 339.024 at y 45.888
4 - 7  north   the same x at y 127.680
=====  ======  ==================

Pins
----

Cluster
~~~~~~~

Every cluster pin is on M5 at the die edge, 0.024 um wide and 0.144 um deep,
on a 0.192 um step (pins.tcl in the cluster flow). All pins are on the south
edge except ``halo_n_*``, which are on the north edge. Positions are the left
edge of the first and last pin.

.. list-table::
   :header-rows: 1

   * - pins, in order
     - edge
     - x (um)
   * - halo lane ``k``: ``halo_s_rx_valid[k]``, ``halo_s_rx_first[k]``,
       ``halo_s_rx_data[16k+15:16k]`` from bit ``16k``, then
       ``halo_s_tx_valid[k]``, ``halo_s_tx_first[k]``,
       ``halo_s_tx_data[16k+15:16k]``
     - south
     - 57.072 + 109.008k to 63.792 + 109.008k
   * - the same lanes with ``halo_n_``
     - north
     - the same x
   * - ``fab_rx_valid``, ``fab_rx_data[0:127]``, ``fab_tx_ready``
     - south
     - 173.376 to 198.144
   * - ``rst_n``, ``clk``
     - south
     - 223.824, 224.016
   * - ``fab_rx_ready``, ``fab_tx_valid``, ``fab_tx_data[0:127]``
     - south
     - 249.744 to 274.512
   * - ``tck``, ``trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``,
       ``tap_tdo_en``, ``scan_en``, ``scan_in[0:11]``, ``scan_out[0:11]``
     - south
     - 358.752 to 364.512

Halo lane ``k`` is centred on tile column ``k``. The fabric pins sit on either
side of the die's centre line, next to the configuration unit, and the test
pins at the east end of every scan chain.

Tile
~~~~

The tile's 248 signal pins are on M4, M5 and M6 (pins.tcl in the tile flow).
The chip does not connect them. They are needed only to read the cluster's
netlist with the tile's views.

=====  =====  ==============================================================
edge   layer  pins
=====  =====  ==============================================================
west   M4     ``ctl_cfg``, ``ctl_halo_n``, ``ctl_halo_s``, ``ctl_start``,
              ``ctl_tx_n``, ``ctl_tx_s``, ``rst_n``, ``scan_en``,
              ``stat_halo_n_ready``, ``stat_halo_s_ready``, 28 of
              ``in_data``, 8 of ``scan_in``, 2 of ``ctl_cfg_sel``, 2 of
              ``ctl_pair``
west   M6     ``clk``, ``ctl_abort``, ``ctl_release_n``, ``ctl_release_s``,
              ``in_valid``, ``test_mode``, 36 of ``in_data``, 4 of
              ``scan_in``, 2 of ``ctl_cfg_sel``, 1 of ``ctl_pair``
east   M4     ``out_valid``, 32 of ``out_data``, 6 of ``scan_out``
east   M6     32 of ``out_data``, 6 of ``scan_out``
north  M5     ``halo_n_*`` (36 pins)
south  M5     ``halo_s_*`` (36 pins)
=====  =====  ==============================================================

The tile's supply pins are 17 horizontal M6 straps a net, which the
cluster's M7 straps join.

Halo links
----------

Clusters that are neighbours in a column of the chip's grid exchange
boundary rows over their halo links:

* ``halo_n_tx_*`` of the southern cluster drives ``halo_s_rx_*`` of the
  northern one, lane ``k`` to lane ``k``.
* ``halo_s_tx_*`` of the northern cluster drives ``halo_n_rx_*`` of the
  southern one.

Both ends register every link at the cluster edge, in the band of that
edge, so a link is a register-to-register path with one chip wire. Each end
is budgeted 0.625 ns, half the period, from the mean clock arrival at its
port registers. The chip's wire must therefore fit in the slack that the two
ends leave, and the chip must time each link with both clusters' Liberty
views. Both edges list a lane's receive pins before its transmit pins, so two
clusters stacked in a column face receive pins with receive pins. Each link
wire runs 3.456 um (18 pin steps) along the edge, and the two groups of a lane
cross.

A cluster at the chip's north or south edge has one link without a
neighbour. The RTL registers ``halo_*_rx_valid`` and ``halo_*_rx_first``
with a synchronous reset and ``halo_*_rx_data`` without one, and passes them
to the receivers of the tiles on that edge with no qualification. An
undriven link would therefore feed unknown beats into the receivers in
simulation, and a floating input in silicon. A link that is tied to 0
delivers no beat, so while the edge is linked the receivers never complete a
row, and the sequencer
waits at strip 15 (north) or strip 0 (south) without a time-out, reporting
the wait in the STATUS answer (bits 35 and 34). The chip must therefore:

* tie ``halo_n_rx_valid``, ``halo_n_rx_first`` and ``halo_n_rx_data`` (or
  the ``halo_s_rx_*`` ports at the south edge) to 0,
* leave the unused ``halo_*_tx_*`` outputs unconnected, and
* configure that edge as fixed with EDGE_WRITE after every ``rst_n`` and
  before the first run. At the chip's north edge the packet goes to each of
  tiles 4 to 7 with the north fixed bit set. At the south edge it goes to
  tiles 0 to 3 with the south fixed bit set.

EDGE_WRITE with ``all`` set would fix the inner edges between the tile rows
too, so it must be sent tile by tile. A fixed edge reports its receiver as
always ready and supplies the edge's boundary value, and the receiver's
contents are then ignored. Reset returns every edge to linked.

Power
-----

The cluster is fed from a bump array over its own area: 9 columns by 5 rows
at a 50 um pitch, centred on the die, at x = 24.016 + 50i and y = 21.824 + 50j
um. VDD and VSS alternate in both directions, with VDD where i + j is even
(23 bumps, the four corners among them) and VSS where it is odd (22 bumps).
Sign-off took each bump as voltage sources every 4 um along the M9 straps of
its net under a 16 um footprint (the generated bump feed points in signoff/).

=========  ===========  ======================================================
layer      direction    straps (pdn.tcl in the cluster flow)
=========  ===========  ======================================================
M9         vertical     1.600 um wide, 0.900 um apart, 5.000 um pitch a net,
                        VDD and VSS alternating
M8         horizontal   as M9
M7         vertical     0.544 um wide, 2.160 um pitch, joined to the tiles'
                        M6 pins
M5, M6     as the tile  band grid, cut by the tiles and macros
=========  ===========  ======================================================

The static drop limit is 3% per rail at 1.25 times the power of the sustained
sweep, shared between the levels. The drops of the levels add, and a static
drop scales with the current, so the chip's own grid, from its bumps to the
cluster's M9 straps, may add what the two levels leave. The levels' own
limits (2.1% and 0.3% at sweep power) take the whole 3%, so the chip's share
comes from the measured drops alone and shrinks if either level's drop
grows.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power at the sweep, one tile
     - 9.79 mW
     - ``make-signoff-3``
   * - power at the sweep, one cluster
     - 190.5 mW (estimate)
     - ``make-signoff-3``
   * - static drop, tile
     - 0.172%
     - ``make-signoff-3``
   * - static drop, cluster, VSS and VDD
     - 0.791% and 0.531% (estimate)
     - ``make-signoff-3``
   * - both levels at 1.25 times the power
     - 1.25 x (0.172% + 0.791%) = 1.204% (estimate)
     - ``make-signoff-3`` (own check)
   * - left for the chip's grid at 1.25 times the power
     - 3.0% - 1.204% = 1.796%, 12.6 mV of 0.7 V (estimate)
     - the rows above

The cluster's power counts each macro at 4 mW, accessed every cycle, because
the macros have no power model. At sweep power itself the chip's grid may
therefore drop 1.437% (10.1 mV) per rail. For 48 clusters the sweep draws
about 9.1 W (estimate).

Clocks
------

``clk`` is the core clock, 1.25 ns in the func, capture and bist modes and
10 ns in shift. ``tck`` is the test access clock, 50 ns, and is asynchronous to
``clk`` in every mode. Both enter on the south edge. Inside the cluster the
top's tree is balanced to the tiles' own insertion delay, so that the top's
registers, the macros and the tiles' registers see one mean arrival. Sign-off
drove every input, both clocks included, from a ``BUFx4_ASAP7_75t_R``.

The port budgets below count from the mean clock arrival at the cluster's
port registers, which sign-off measured and which the chip's tree must match
at the registers that the cluster talks to. Times are in ps, for the rising
edge.

=======  ===========================  =====================  ===========================  =====================
corner   cluster Liberty,             cluster, mean          tile Liberty,                tile, mean
         clock-tree path, ``clk``     arrival at port        clock-tree path, ``clk``     arrival at port
                                      registers                                           registers
=======  ===========================  =====================  ===========================  =====================
slow     360.7 to 550.4 (estimate)    461.4 (estimate)       173.9 to 233.3               214.6
typical  276.0 to 403.5 (estimate)    348.9 (estimate)       127.9 to 164.7               155.0
fast     227.5 to 320.5 (estimate)    284.2 (estimate)       101.6 to 127.6               121.6
=======  ===========================  =====================  ===========================  =====================

The Liberty figures are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the hand-off views of ``make-signoff-3``
(the smallest value of the first to the largest of the second over their
tables). The mean arrivals are sign-off's ``clock_arrival`` figures of that
run, the same in every mode. For ``tck`` the cluster's Liberty gives 102.1
to 130.7 ps at the slow corner, 77.2 to 94.8 ps at the typical and 62.5 to
75.0 ps at the fast one, and the mean arrival is 131.8, 95.4 and 75.1 ps
(estimates).

Note that the cluster's clock-tree path may end at the clock pins of the
eight tiles, which the timing model treats as macros. On the eco5 views of
the retired clock tree (``cluster-signoff-5``; not repeated on the views of
``make-signoff-3``), a ``report_checks`` session at the slow corner, without
derates, read the late clock
at tile 2's clock pin at 301.0 ps, the Liberty's maximum, at tile 0's at
200.0 ps, near its minimum, and at the port register
``halo_n_tx_data[5]$_DFF_P_`` at 438.0 ps. The
Liberty therefore leaves out the tiles' own insertion delay and the top's
registers. A chip tree that balanced the cluster by its Liberty alone would
find the cluster's registers 170 to 270 ps later than it assumed at the slow
corner, so the mean arrival is the figure to balance to. The Liberty's setup,
hold and clock-to-output arcs are measured from the clock pin and include the
internal clock path.

``make-signoff-3`` measured a port skew in func of 15.6 ps at the slow
corner, 11.4 ps at the typical and 10.2 ps at the fast one, against 62.5 ps
(56.6 ps in shift against 500 ps), and a clock-pin slew of 32.9 ps at the
typical corner, against 60 ps (estimates).

Resets
------

==========  ======================  ============================================
reset       minimum length          behaviour
==========  ======================  ============================================
``rst_n``   4 rising edges of       asserted asynchronously, released through a
            ``clk``, with ``clk``   two-stage synchronizer and two more register
            running                 stages; aborts any run or BIST and restores
                                    the configuration defaults
``trst_n``  1 ``tck`` period        asynchronous; resets the TAP to
            (50 ns), or 5 ``tck``   Test-Logic-Reset with IDCODE selected and
            edges with ``tap_tms``  clears test mode, the MBIST start level
            high                    and the MBIST status; leaves ``clk``'s
                                    domain alone
==========  ======================  ============================================

No port accepts a transfer while the logic behind it is in reset, and halo
beats that arrive during reset are dropped. A reset of one cluster alone
breaks the sweep of its tile columns, so every cluster of that column of the
chip must then be aborted, loaded and started again. In test mode the reset
synchronizer is bypassed and ``rst_n`` acts as a data input of the reset
pipeline.

Port budgets
------------

Budgets are external delays in ns, counted from the mean clock arrival at
the port registers of the budget's clock (signoff/cluster.limits.toml and the
mode SDC in constraints/cluster). The minimum external delay is 0 wherever a
maximum is given, so every clocked port keeps its hold check. ``rst_n``,
``trst_n`` and, outside shift, ``scan_in`` have no clock, so the SDC bounds
the path from the pin into the cluster instead. Sign-off loads every output
with 5 fF, and ``tap_tdo``, ``tap_tdo_en`` and ``scan_out`` with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
     - capture
     - bist
   * - ``fab_rx_valid``, ``fab_rx_data``, ``fab_tx_ready``
     - clk
     - in 0.5
     - in 0.5
     - in 0.5
     - in 0.5
   * - ``fab_rx_ready``, ``fab_tx_valid``, ``fab_tx_data``
     - clk
     - out 0.5
     - out 0.5
     - out 0.5
     - out 0.5
   * - ``halo_*_rx_*``
     - clk
     - in 0.625
     - in 0.625
     - in 0.625
     - in 0.625
   * - ``halo_*_tx_*``
     - clk
     - out 0.625
     - out 0.625
     - out 0.625
     - out 0.625
   * - ``tap_tms``, ``tap_tdi``
     - tck
     - in 20
     - in 20
     - in 20
     - in 20
   * - ``tap_tdo``, ``tap_tdo_en``
     - tck
     - out 20
     - out 20
     - out 20
     - out 20
   * - ``scan_en``
     - clk
     - held at 0
     - in 4.5
     - held at 0
     - held at 0
   * - ``scan_in``
     - clk
     - bound 1.25
     - in 4.5
     - bound 1.25
     - bound 1.25
   * - ``scan_out``
     - clk
     - held at 0
     - out 4.5
     - held at 0
     - held at 0
   * - ``rst_n``
     -
     - bound 1.25
     - bound 1.25
     - bound 1.25
     - bound 1.25
   * - ``trst_n``
     -
     - bound 5
     - bound 5
     - bound 5
     - bound 5

Test mode is 0 in func and bist and 1 in shift and capture, and BIST is active
in bist alone. The scan budgets of shift are 45% of its 10 ns period.

Test access
-----------

TAP
~~~

The cluster has an IEEE 1149.1 TAP with a 4-bit instruction register and no
boundary scan. Every cluster of the chip returns the same IDCODE,
``0x14B41001`` (version 1, part ``0x4B41``, no manufacturer code). The data
registers are given in the specification (Test, TAP).

============  =====  =======================================================
instruction   code   use
============  =====  =======================================================
IDCODE        0001   32-bit identification, selected in Test-Logic-Reset
MBIST_START   0010   starts March C- on all 16 macros when it is loaded
MBIST_STATUS  0011   146-bit result of the last BIST run
TEST_MODE     0100   1-bit test-mode register, written at Update-DR
BYPASS        1111   1-bit bypass, also for every unused code
============  =====  =======================================================

Scan
~~~~

Full scan uses 12 chains. Chain ``c`` runs from ``scan_in[c]`` through a top
segment, through all eight tiles in the order 0, 1, 2, 3, 7, 6, 5, 4, with a
``DLLx1`` lockup latch where it enters and leaves each tile, and through a
second top segment to ``scan_out[c]``. Chains with an odd number of flops
invert. The definition is doc/scan_chains.rst, written from the final
database of ``make-signoff-3``, and doc/scan_chains.json holds the same in
JSON for pattern tools.

======  ===============  ================  =====  =======
chain   scan in          scan out          flops  inverts
======  ===============  ================  =====  =======
0 - 3   ``scan_in[c]``   ``scan_out[c]``   3,486  no
4       ``scan_in[c]``   ``scan_out[c]``   3,485  yes
5       ``scan_in[c]``   ``scan_out[c]``   3,477  yes
6 - 11  ``scan_in[c]``   ``scan_out[c]``   3,476  no
======  ===============  ================  =====  =======

To shift, the tester does the following:

1. Load TEST_MODE, shift 1 into its data register and pass Update-DR.
2. Run ``clk`` for at least three edges, because test mode reaches ``clk``
   through a two-stage synchronizer.
3. Shift with ``scan_en`` high and ``clk`` at 10 ns (100 MHz), at most 4.5 ns
   of each period being used outside the cluster.
4. Capture at 1.25 ns with ``scan_en`` low and test mode still 1.

The TAP, the test-mode register and the synchronizers are on no chain, so
shifting leaves test mode set. Test mode returns to 0 at ``trst_n`` and in
Test-Logic-Reset.

Memory BIST
~~~~~~~~~~~

MBIST runs March C- with a solid and a checkerboard background on all 16
macros at once, at 800 MHz, in the bist mode (test mode 0, ``rst_n``
released, ``clk`` running). A run is started and read as follows:

1. Load MBIST_START. The start level is high while this instruction is in the
   instruction register, and BIST starts on its rising edge in ``clk``'s
   domain. To start again, another instruction must be loaded first.
2. Wait for the run: 5,120 operation cycles and a few more, about 6.4 us.
   Loading another instruction meanwhile does not stop it. A start during a
   functional run aborts that run, and the grid contents are lost.
   Loading MBIST_START again while it is the current instruction clears the
   status without a new rising edge, so no run starts and no result follows.
3. Load MBIST_STATUS and shift its 146 bits out, least significant first.
   Bit 0 is done, bit 1 any fail, bit ``2 + 9m`` the fail of macro ``m`` and
   bits ``3 + 9m`` to ``10 + 9m`` its first failing address, where macro
   ``m = 2t + b`` is bank ``b`` of tile ``t``.

The status is copied when the synchronized done rises after an MBIST_START
and shown two falling ``tck`` edges later, unless ``rst_n`` cleared the
results first, in which case it stays empty. ``rst_n`` does not change a shown
status. ``trst_n``, Test-Logic-Reset and every Update-IR of MBIST_START clear
it. Instructions take effect on the falling edge of ``tck`` in Update-IR, as
IEEE 1149.1 has it. While BIST runs, the fabric answers every packet except
STATUS with BUSY.

Hand-off files
--------------

``make handoff`` builds the views into build/handoff from the final
databases, the views that each level's flow writes beside them, and the
parasitics that each level's sign-off extracted. The folders are given by
``TILE_FINAL`` and ``CLUSTER_FINAL`` (mk/signoff.mk) and ``TILE_SIGNOFF`` and
``CLUSTER_SIGNOFF`` (build/signoff/tile and build/signoff/cluster), and each
can be set on the command line. Nothing here is committed except the scan
chain definition.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``L/katla_L.gds``
     - layout (6_final.gds)
   * - ``L/katla_L.lef``
     - abstract
   * - ``L/katla_L_slow.lib``, ``L/katla_L_typical.lib``, ``L/katla_L_fast.lib``
     - timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``L/katla_L.v``
     - gate-level netlist, without fillers, decaps and taps
   * - ``L/katla_L.pg.v``
     - the same netlist with ``VDD`` and ``VSS`` connected
   * - ``L/katla_L_slow.spef``, ``L/katla_L_typical.spef``, ``L/katla_L_fast.spef``
     - parasitics that sign-off extracted at SS, TT and FF
   * - ``L/sdc/MODE/*.sdc``, ``L/sdc/modes.txt``
     - each mode's constraints as sign-off read them, and the order in which they are read
   * - ``cluster/scan_chains.rst``, ``cluster/scan_chains.json``
     - the scan chain definition
   * - ``MANIFEST.tsv``
     - every file with its size, sha256, source, run and the checkout's commit
   * - ``check.log``, ``check/``
     - the read-back steps and their logs

Here ``L`` is ``tile`` or ``cluster``, and the modes are func, shift and
capture for the tile and those three and bist for the cluster. The tile's
SDC of every mode reads its drivers.sdc first.

Each view is read back once by the tool that will use it, and the target fails
if any step fails:

* OpenROAD, one session a level and corner: the platform's LEF and Liberty,
  then the level's LEF and Liberty (the tile's first at the cluster), the
  netlist (the one with supplies at the typical corner, the plain one at the
  others), ``link_design`` and ``read_spef``. An error, or any warning while
  the hand-off views are read, fails the step. The one exception is the
  timer's warning that the macros have no ``VDD`` and ``VSS`` pins, since the
  platform's SRAM Liberty has none. The step also checks that LEF, Liberty
  and netlist have the same signal ports.
* KLayout: each GDS must open with its level's top cell alone, not empty and
  within the LEF outline.
* The scan chain definition is written again from the final database and must
  equal the committed one.
* The final databases and GDS must be the ones that each level's sign-off
  read, the SDC the ones that it read, and the tile's LEF, Liberty and GDS the
  ones that the cluster's sign-off read. The flow's LEF, Liberty and netlist
  must be no older than the database beside them. This comes from the input
  hashes of each sign-off report.

``make test-handoff`` shows each check failing on its bad case (in
tests/cases): the read-back on a truncated tile LEF, a truncated tile Liberty
and a renamed netlist port, the layout and source checks on the cluster's GDS
in the tile's place, the scan chain check on an edited definition, and the
target on a missing view. ``make signoff`` runs both: in ``make-signoff-3``
they ran on the final databases and sign-off outputs of that run, every
read-back step passed (``handoff: PASS``, 66 files in the manifest), and
every bad case failed as expected. No chip-level tool has read the views.

Points for the chip's tools:

* The mode SDC sources the sign-off command's sdc.tcl for ``at_mean_arrival``,
  which sets each port delay against the mean clock arrival. A tool without
  that file needs the delays against ``clk`` with the arrival in the table
  above added. The constraints as sign-off resolved them are in its timing
  folders (effective.sdc for each mode and corner), which are not handed off.
* The Liberty views list ``VDD`` and ``VSS`` as input pins without arcs.
* Each data input of both Liberty views carries ``max_transition`` 120 ps
  (the clock inputs do not). The views' setup and hold arcs are single values
  for a sharp edge, so a slower edge at a pin makes the level inside slower
  than its view says; at 164 ps on the tile's reset input, flat timing read
  62 ps less setup slack than the views in ``make-signoff-3``. The chip's
  repairs should keep every input of the cluster under the limit, as the
  cluster's flow does for the tiles' inputs.
* ASAP7 has one set of extraction rules, so the three SPEF files of a level
  are the same file.
* The platform has no layout of ``fakeram_256x64``, so its cell in the
  cluster's GDS is empty and the chip must merge the macro's own layout.
* The manifest's commit is that of the checkout that ran ``make handoff``,
  marked ``+changes`` if tracked files differ from it. The databases record
  no commit of their own.
