# Katla stencil cluster

Katla is the stencil compute cluster of a scientific-simulation accelerator.
It sweeps a five-point stencil (FP16 multiplies, FP32 accumulation) over
eight FP32 sub-grids of 32 by 16 points and trades boundary rows with the
clusters to its north and south. It is built in ASAP7 for 800 MHz at the slow
corner as two hardened levels: `katla_tile`, a 2 by 2 grid of
multiply-accumulate elements with its halo units, placed eight times, and
`katla_cluster`, which holds the sequencer, the configuration unit, eight bank
controllers with sixteen `fakeram_256x64` macros, the memory BIST and the
TAP. The chip carries 48 copies of the cluster.

![routed tile](doc/images/tile_routed.png)

The routed tile of run `tile-route-3` (its final database; `make-signoff-1`
to `make-signoff-3` rebuilt the same database), with cells coloured by unit:
the four elements in the middle and east, the halo units in the west third.

![routed cluster](doc/images/cluster_routed.png)

The routed cluster of run `make-signoff-3` (its final database, after the
ECO stage), tiles and macros as boxes and the top's cells coloured by unit,
clock and hold cells in their own colours: the configuration unit and the
sequencer crowd the south band's middle. The cluster after global routing in
`make-signoff-1` is in `doc/images/cluster_placed.png`.

**Status.** The flow was reworked after commit `3f4630c` to close at the
cause. One `make signoff` from a clean checkout (`make-signoff-3`, started at
commit `0c4820a`, every file it read as at that commit) rebuilt both levels
and signed both off: the tile SIGNOFF PASS (27 checks, hold +8.8 ps at FF,
the same database as `tile-signoff-7`), and the cluster **SIGNOFF PASS**
(29 checks) on the database of the current scripts, for the first time, with
setup +25.8 ps at SS and hold +9.8 ps at FF in every mode on sign-off's
extraction. The cluster's clock distribution is drawn from the floorplan (a
spine to a driver beside each tile's clock pin and eight band taps balanced
to the tiles, see the specification's clocking section), its logic stays in
the bands, hold is repaired in the flow, and the five clock and timing ECO
stages are retired for one query-driven stage. In that run the cluster's
detailed route took 83.4 min (10 rounds; 152.2 min in `make-signoff-2`), and
its one ECO stage put 2 buffers on one SRAM input net and resized 2 cells,
whose detailed route redrew the whole die (59.6 min). The run's
scan chain definition check failed against the file of the retired eco5
database; the file has been regenerated from the run's final database.
The run took 5 h 51 min from start to end (the cluster's sign-off ended
at 5 h 3 min; the record gives each step's time), within the 6 h target,
and ended with exit 2 for two own checks: the scan chain file above, and
the own flat timing check, which failed in capture mode at SS (-1.0 ps on
one reset path into tile 0), a listed miss.
Since that run, the designed clock nets no longer share their buffers'
names (commit `153b2d7`): the flow's own SPEF lost their wire nodes, so its
routed hold (+11.5 ps in `make-signoff-2`) and its ECO stage's targets
disagreed with sign-off (+4.5 ps) (`correlation-2`). With the fix the ECO
stage reads the clock tree as sign-off does; it is not yet run through a
route. Release 1.0 is not made. The signoff pending list is empty.

## RTL freeze

The RTL is frozen at commit `a807112` ("Cluster RTL: one name a register, and
the MBIST start leaves tck from a register"), the last change that the
sign-off results called for: the cluster's rtl report (register names) and
crossings report (the MBIST start) of `cluster-signoff-1`. The tile's RTL
last changed for the tile's rtl report (the window group's width) and has not
changed since. A later RTL change names its reason in its commit message: a
report, a review finding or a failing test.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| sustained updates per cycle | at least 6.0 | 6.15 | signoff `bench`, cluster run `workload` |
| tile latency, input to output register | at most 16 cycles | 15 | signoff `bench`, `tile-signoff-7` |
| bank loop, read address to macro write | at most 26 cycles | 22 (asserted in `katla_bank`) | signoff `bench`, cluster bench |
| tile cells | planned 26,000, ceiling 52,000 | 26,146 synthesized, 28,101 placed with taps and buffers | `tile-signoff-7` |
| top cells | planned 18,000, ceiling 36,000 | 25,009 synthesized (24,985 in sign-off's count), 30,596 logic cells in the final database (31,215 after the retired ECO stages) | `make-signoff-3` |
| tile utilization | 60% | 63.8% routed | `tile-signoff-7` |
| outline (locked goals) | tile 6,700 to 6,850 um2, cluster at most 110,000 um2 | tile 6,785.9 um2, cluster 109,162.1 um2 | `make-signoff-3` |
| cluster port registers on the new clock tree (own check, routed) | spread at most 62.5 ps | pass: 29.7 ps at SS, 23.3 ps at TT, 20.0 ps at FF, every mode (27.6 and 15.3 ps on the tree) | `make-signoff-3` (final database) |
| cluster hold cells | - | 2,314 in the final database, none added by the ECO stage (3,491 over the retired stages) | `make-signoff-3`, `correlation-1` |
| detailed route time | - | tile 41.0 min on 14 threads (60 on 8, 156 before); cluster 83.4 min on 14 threads, clean after 10 rounds (152.2 min and 15 rounds in `make-signoff-2`), and 59.6 min for the ECO stage's route of 30 nets, which redraws the whole die | `make-signoff-3`, `make-signoff-2` |
| CI (`make test`) | 20 min aim | 16.8 min in a fresh clone with an empty HOME | dry run of `.ci/run` |
| tile outline | 1.4 wide for 1 tall | core 94.88 by 67.77 um (1.400), held since `tile-route-2` | own floorplan check |
| cluster outline | two rows of four, channels at most 12 um | 448.0 by 243.6 um, widest channel 12.000 um | own cluster floorplan check |
| tile sign-off slack, func, shift, capture at SS, TT and FF | 0 | setup met in every mode (0.0 ps is a lockup latch borrowing; flop to flop +87.7 ps at SS in func), hold +8.8 ps at FF | `tile-signoff-7`, `make-signoff-3` (the same figures) |
| cluster sign-off slack, four modes | 0 | SIGNOFF PASS: setup +25.8 ps at SS (capture; +27.7 ps in func), hold +9.8 ps at FF in every mode (aim +5 ps) | `make-signoff-3` |
| cluster clocks | sign-off's bars | port skew in func 15.6 ps at SS, 11.4 ps at TT, 10.2 ps at FF against 62.5 ps (56.6 ps in shift against 500 ps); clock-pin slew 32.9 ps at TT against 60 ps | `make-signoff-3` |
| routing | no overflow, clean | tile 0 markers after 5 rounds; cluster 0 overflow, 0 markers after 10 rounds and after the ECO stage's 5; sign-off routing 6 of 6 | `make-signoff-3` |
| DRC and LVS | clean | tile pass; cluster LVS pass, DRC pass on 225 of the die's 1,125 windows | `make-signoff-3` |
| tile clock | slew within sign-off's bar | skew 38.9 ps, port skew 22.8 ps, clock-pin slew 18.9 ps | `tile-signoff-7` |
| tile port registers (own check) | spread at most 62.5 ps | pass at every corner and mode (21.0 ps at the slow corner) | `own-checks-7` |
| SLVT share | at most 35% of cells | tile 25.8%, cluster 15.7% (final databases) | own checks (`make-signoff-3`) |
| scan chains | 12, lengths within 2% | tile 385 to 386 flops; cluster 3,476 to 3,486 (0.29%) | own checks (`make-signoff-3`) |
| scan shift simulation | every chain | pass on the tile's and the cluster's final netlists, the cluster with its test-mode synchronizer held on | own checks (`make-signoff-3`) |
| memory BIST simulation | clean and faulty, every macro | pass on the cluster's final netlist (R3, R4) | own checks (`make-signoff-3`) |
| four-state reset simulation | no control output unknown | tile pass (19 outputs); cluster pass (31 outputs) on the final netlists | pass on both final netlists of `make-signoff-3` (19 and 31 control outputs) |
| power at the sweep | - | tile 9.79 mW, cluster 190.5 mW (the eight tiles at 9.787 mW each and the macros' estimate in it) | `make-signoff-3` |
| static IR drop | tile 0.3%, cluster 2.1% | tile 0.172% (0.095% before the M5 straps were halved), cluster 0.791% (VSS; VDD 0.531%) | `make-signoff-3` |
| IR drop at 1.25 times the power (own check) | 3.0% | 1.25 x (0.172% + 0.791%) = 1.204%, pass | own checks (`make-signoff-3`) |
| flat timing across the hierarchy (own check) | 0 | **FAIL** in capture at SS: setup -1.0 ps on one reset path into a clock gate of tile 0; every other mode and corner passes (func setup +27.7 ps at SS, hold +5.8 ps at FF); chain hops (R8) met in shift; capture-mode hops set false after their trace | own checks (`make-signoff-3`) |
| mutants caught | 26 of 30, 14 of 20 | tile 29 and 20, cluster 28 and 19 | signoff `mutants` (doc/verification.rst) |
| coverage, lines and branches | 90% | tile 100% and 99.1%, cluster 99.8% (890 of 892) and 98.4% | signoff `coverage` |

Figures that involve the macros rest on the platform's `fakeram_256x64`
views, which are typical-only and have no power model, and are estimates.

## Layout

| path | content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | tile and cluster testbenches, the BIST netlist bench, the SRAM model, generated vectors |
| `model/` | bit-exact reference model, its tests, the vector generator |
| `constraints/` | SDC by level and mode, and the views' SDC |
| `flow/` | ORFS configuration and the project's Tcl hooks by level |
| `signoff/` | sign-off configurations, the locked limits, the pending list, the generated bump feed points |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, model |
| `runs/` | run table and records, and the sign-off figures (`signoff.csv`) |
| `scripts/`, `mk/`, `tests/cases/` | the ECO stage, the views, the project's own checks and their bad inputs |

## Tools

The build needs the tools of the `chip` machine image: Yosys with
`read_slang`, OpenROAD and OpenSTA, OpenROAD-flow-scripts with its ASAP7
platform (`$FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout, Python 3 with
pytest, and the machine's `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS counts as signed off.

## Own checks

The sign-off command judges the design. The project's own scripts cover what
it does not measure, and each has a bad input in `tests/cases/` that it is
seen to fail on (`make test-own-checks`):

| check | script or target | last result |
| --- | --- | --- |
| tile floorplan, utilization and scan rules | `scripts/check_floorplan.tcl` | pass on the final database of `make-signoff-3` (63.8%, aspect 1.400) |
| cluster floorplan, bands (every logic cell in a band), halo registers (R9), ports, chains and lengths | `make check-cluster-floorplan` | pass on the final database of `make-signoff-3` (12 chains, 3,476 to 3,486 flops) |
| scan chain definition for hand-off | `make scan-chain-def` (`doc/scan_chains.rst`) | FAIL in `make-signoff-3` against the file of the eco5 database; the file is rewritten from that run's final database (commit `29c6bf8`) |
| scan shift through every chain | `make check-scan` | pass on the tile's and the cluster's final netlists of `make-signoff-3` (the cluster's test-mode synchronizer held on, as in sign-off's shift mode; without it 12 of 12 chains stop at the first tile) |
| four-state reset simulation (Icarus) | `make check-reset`, `scripts/sim_reset_4state.sh` | pass on both final netlists (19 and 31 control outputs) |
| MBIST on the cluster netlist, clean and with a fault (R3, R4) | `make check-bist` | pass on the cluster's final netlist of `make-signoff-3` |
| flat timing over both netlists and every tile SPEF, chain hops (R8) | `make check-flat-timing` | **FAIL** in `make-signoff-3`: capture mode at SS, setup -1.0 ps on one path (`reset_stage2_n` to a clock gate's enable in tile 0, through the tile's three hold buffers on its reset input); every other mode and corner passes (func setup +27.7 ps at SS, hold +5.8 ps at FF); the hops into the tiles' scan_in latches are set false in capture only after the check traces each latch to SI pins alone with SE held at 0 |
| SLVT share at each level | `scripts/check_slvt.tcl` | tile 25.8%, cluster 15.7% (`make-signoff-3`) |
| clock insertion and skew at the port registers | `check-clocks` of each level's flow | tile pass at every corner and mode; cluster pass at every corner and mode on `make-signoff-3`'s final database (29.7, 23.3 and 20.0 ps at SS, TT and FF against 62.5 ps) |
| static drop at 1.25 times the sweep power (R7) | `scripts/check_ir_margin.py` | 1.25 x (0.172% + 0.791%) = 1.204%, pass (`make-signoff-3`) |
| cells added after synthesis, by class | `make report-cells-tile`, `report-cells-cluster` (`scripts/cell_classes.tcl`) | tile 26,146 synthesized to 28,093; cluster 25,009 to 30,596 (`make-signoff-3`; 31,215 after the retired stages) |
| tile flop-to-flop setup beside the latches' borrowing | `make report-reg2reg-tile` | +87.7 ps at SS in func (`tile-signoff-7`); pass in `make-signoff-3` |
| hand-off views read back by their tools, manifest | `make handoff` | pass on the final databases of `make-signoff-3` (66 files) |

The results are from the final databases of `make-signoff-3`, where
`make test-own-checks` ran every bad input (see that record).
The records list the commands and their last lines, and the bad inputs run
on each.

No SDC limits the slew on clock paths (`set_max_transition -clock_path`), so
there is no own clock-slew script; sign-off's `clocks` check measures the
clock-pin slew against its own bar.

## Use

```
make test            # what CI runs: model tests, benches, coverage and mutants, tile to global placement, checks
make tile-views      # the tile to GDS, its ECO stage and its views under build/tile
make cluster-views   # the cluster to GDS with the tile's views, its ECO stage and its views
make signoff         # both levels from a clean checkout, the signoff command at each, every own check, hand-off
make release         # make signoff with the signoff command's release bars
make handoff         # the hand-off views of both levels under build/handoff, each read back by its tool
```

`make signoff` runs independent steps side by side on pinned threads: the
tile's flow beside the cluster's synthesis, the tile's sign-off beside the
cluster's flow, and the own checks that need no sign-off output beside the
cluster's sign-off. It keeps each step's log, exit code and time in
`build/signoff-status`, prints the wall time, and fails at the end if any
step failed. Its first run from a clean checkout (`make-signoff-1`) built and
signed off the tile in 110 min (78.5 min of flow on 14 threads, then its
sign-off beside the cluster's flow) and did not finish the cluster. The
third (`make-signoff-3`) signed off both levels: the tile's flow took 70.5
min, the cluster's 192.6 min (detailed route 83.4 min, the ECO stage with
its route 63.5 min), the cluster's sign-off 39.8 min, and it ended 5 h 51 min after its
start with the own checks and the hand-off views (`make handoff` PASS); each record gives each
stage's time. `python3 scripts/run_times.py` prints a
run's step and stage times from `build/`. `build/`
may be a link to a cache folder; every result is rebuilt from committed
files.
