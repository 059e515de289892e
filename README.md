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
to `make-signoff-4` rebuilt the same database), with cells coloured by unit:
the four elements in the middle and east, the halo units in the west third.

![routed cluster](doc/images/cluster_routed.png)

The routed cluster of run `make-signoff-4` (its final database, after the
ECO stage; not signed off), tiles and macros as boxes and the top's cells coloured by unit,
clock and hold cells in their own colours: the configuration unit and the
sequencer crowd the south band's middle. The cluster after global routing in
`make-signoff-1` is in `doc/images/cluster_placed.png`.

**Status.** The flow was reworked after commit `3f4630c` to close at the
cause. One `make signoff` from a clean checkout (`make-signoff-3`, commit
`0c4820a`) rebuilt both levels and signed both off: the tile SIGNOFF PASS (27
checks) and the cluster SIGNOFF PASS (29 checks), setup +25.8 ps at SS and
hold +9.8 ps at FF in every mode, with one own check failing (flat timing in
capture at SS, -1.0 ps on a reset path into tile 0). That miss came from the
tiles' views, whose constraints are single values for a sharp edge while the
cluster drove 606 tile inputs above 100 ps (`view-limit-1`); the views now
put a 120 ps slew limit on every data input. The current scripts (commit
`3f94d8c`, with the views' limit and the clock nets' names of `153b2d7`) ran
as `make-signoff-4`: the tile SIGNOFF PASS again with the same figures, the
cluster **SIGNOFF FAIL** on two items, setup -10.5 ps at SS in func, capture
and bist on two configuration-unit paths (`u_cfg/tile_q[2]` to `beat_q`,
through nine long-wire buffers), and slew on 2 tile inputs 1% and 6% over the
new limit; hold +6.7 ps at FF. The flat check agrees with sign-off (-10.5 ps)
and no longer fails on the reset path. The ECO stage saw both kinds of miss
and repaired them on its own reading, but its route redraws the whole die
(52.8 min), which moved the setup path, and its design repair left the two
nets. The run took 5 h 3 min (see its record). So the cluster at the current
commit is not signed off; the last signed-off cluster is `make-signoff-3`'s.
Release 1.0 is not made. The signoff pending list is empty.

## RTL freeze

The RTL is frozen at commit `a807112` ("Cluster RTL: one name a register, and
the MBIST start leaves tck from a register"), the last change that the
sign-off results called for: the cluster's rtl report (register names) and
crossings report (the MBIST start) of `cluster-signoff-1`. The tile's RTL
last changed for the tile's rtl report (the window group's width) and has not
changed since. A later RTL change names its reason in its commit message: a
report, a review finding or a failing test.

The cluster's RTL changed after freeze at commit `d2a4e3c` to mend five
defects seen at the ports, each with a cluster bench run that fails before the
change: an ABORT in the last slot of a word or of the drain was lost, legal
microprograms whose pairs 3 and 4 of a strip were not 5 cycles apart gave
wrong results, words that re-read row 31 back to back overran the north
transmitter, `rst_n` during the MBIST done transfer could show done with no
fail, and the TAP updated on the rising instead of the falling `tck` edge.
The mend is in the sequencer, the TAP and a bank assertion; the tile's RTL
did not change.

The scripts of the retired ECO stages are kept in `eco/retired/`, outside the
build and CI: the cluster's `eco-clock`, `eco` and `eco2` to `eco5` run at
commit `2a27d04` (their targets are in that commit's
`flow/cluster/Makefile`), and the tile's early clock-pin ECO at commit
`a044e9f`. The current flow has one ECO stage per level
(`scripts/eco_routed.tcl`), which names no instance.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| sustained updates per cycle | at least 6.0 | 6.15 | signoff `bench`, cluster run `workload` |
| tile latency, input to output register | at most 16 cycles | 15 | signoff `bench`, `tile-signoff-7` |
| bank loop, read address to macro write | at most 26 cycles | 22 (asserted in `katla_bank`) | signoff `bench`, cluster bench |
| tile cells | planned 26,000, ceiling 52,000 | 26,146 synthesized, 28,101 placed with taps and buffers | `tile-signoff-7` |
| top cells | planned 18,000, ceiling 36,000 | 25,009 synthesized (24,985 in sign-off's count), 31,531 logic cells in the final database (30,596 in `make-signoff-3`) | `make-signoff-4` |
| tile utilization | 60% | 63.8% routed | `tile-signoff-7` |
| outline (locked goals) | tile 6,700 to 6,850 um2, cluster at most 110,000 um2 | tile 6,785.9 um2, cluster 109,162.1 um2 | `make-signoff-4` |
| cluster port registers on the new clock tree (own check, routed) | spread at most 62.5 ps | pass: 32.9 ps at SS, 24.8 ps at TT, 22.0 ps at FF, every mode | `make-signoff-4` (final database) |
| cluster hold cells | - | 2,379 in the final database, none added by the ECO stage (2,314 in `make-signoff-3`; 3,491 over the retired stages) | `make-signoff-4`, `correlation-1` |
| detailed route time | - | tile 41.0 min on 14 threads (60 on 8, 156 before); cluster 65.7 min on 14 threads, clean after 7 rounds (83.4 min in `make-signoff-3`), and 52.8 min for the ECO stage's route of 35 nets, which redraws the whole die | `make-signoff-4`, `make-signoff-3` |
| CI (`make test`) | 20 min aim | 15.1 min in a fresh clone with an empty HOME at commit `f5d36d6` (run at low priority beside the cluster's detailed route; the cluster's mutants take 14.9 min of it, since they run the MBIST reset sweeps) | dry run of `.ci/run` |
| tile outline | 1.4 wide for 1 tall | core 94.88 by 67.77 um (1.400), held since `tile-route-2` | own floorplan check |
| cluster outline | two rows of four, channels at most 12 um | 448.0 by 243.6 um, widest channel 12.000 um | own cluster floorplan check |
| tile sign-off slack, func, shift, capture at SS, TT and FF | 0 | setup met in every mode (0.0 ps is a lockup latch borrowing; flop to flop +87.7 ps at SS in func), hold +8.8 ps at FF | `tile-signoff-7`, `make-signoff-4` (the same figures) |
| cluster sign-off slack, four modes | 0 | **SIGNOFF FAIL** at the current commit: setup -10.5 ps at SS in func, capture and bist (2 configuration-unit endpoints, `u_cfg/tile_q[2]` to `u_cfg/beat_q[61]`), +843.6 ps in shift; hold +6.7 ps at FF in every mode (aim +5 ps). `make-signoff-3` (commit `0c4820a`) passed: setup +25.8 ps, hold +9.8 ps | `make-signoff-4`, `make-signoff-3` |
| cluster clocks | sign-off's bars | port skew in func 17.3 ps at SS, 13.2 ps at TT, 11.0 ps at FF against 62.5 ps (44.8 ps in shift against 500 ps); clock-pin slew 39.4 ps at TT against 60 ps | `make-signoff-4` |
| routing | no overflow, clean | tile 0 markers after 5 rounds; cluster 0 overflow, 0 markers after 7 rounds and after the ECO stage's 5; sign-off routing 6 of 6 | `make-signoff-4` |
| DRC and LVS | clean | tile pass; cluster LVS pass, DRC pass on 225 of the die's 1,125 windows | `make-signoff-4` |
| tile clock | slew within sign-off's bar | skew 38.9 ps, port skew 22.8 ps, clock-pin slew 18.9 ps | `tile-signoff-7` |
| tile port registers (own check) | spread at most 62.5 ps | pass at every corner and mode (21.0 ps at the slow corner) | `own-checks-7` |
| SLVT share | at most 35% of cells | tile 25.8%, cluster 15.4% (final databases) | own checks (`make-signoff-4`) |
| scan chains | 12, lengths within 2% | tile 385 to 386 flops; cluster 3,476 to 3,486 (0.29%) | own checks (`make-signoff-4`) |
| scan shift simulation | every chain | pass on the tile's and the cluster's final netlists, the cluster with its test-mode synchronizer held on | own checks (`make-signoff-4`) |
| memory BIST simulation | clean and faulty, every macro | pass on the cluster's final netlist (R3, R4) | own checks (`make-signoff-4`) |
| four-state reset simulation | no control output unknown | tile pass (19 outputs); cluster pass (31 outputs) on the final netlists | own checks (`make-signoff-4`) |
| power at the sweep | - | tile 9.79 mW, cluster 190.5 mW (the eight tiles at 9.787 mW each and the macros' estimate in it) | `make-signoff-4` |
| static IR drop | tile 0.3%, cluster 2.1% | tile 0.172% (0.095% before the M5 straps were halved), cluster 0.791% (VSS; VDD 0.532%) | `make-signoff-4` |
| IR drop at 1.25 times the power (own check) | 3.0% | 1.25 x (0.172% + 0.791%) = 1.204%, pass | own checks (`make-signoff-4`) |
| flat timing across the hierarchy (own check) | 0 | **FAIL** at SS in func, capture and bist: setup -10.5 ps on the two configuration-unit endpoints that sign-off names; the reset path into tile 0 that failed in `make-signoff-3` (-1.0 ps) is no longer among the 20 worst endpoints (the 20th +22.4 ps); hold +2.4 ps at FF (tile 5 to bank 5 write data); chain hops (R8) met in shift; capture-mode hops set false after their trace | own checks (`make-signoff-4`) |
| mutants caught | 26 of 30, 14 of 20 | tile 29 and 20, cluster 29 and 20 | signoff `mutants` (doc/verification.rst) |
| coverage, lines and branches | 90% | tile 100% and 99.1%, cluster 99.6% (910 of 914) and 98.5% (450 of 457) | signoff `coverage` |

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
| tile floorplan, utilization and scan rules | `scripts/check_floorplan.tcl` | pass on the final database of `make-signoff-4` (63.8%, aspect 1.400) |
| cluster floorplan, bands (every logic cell in a band), halo registers (R9), ports, chains and lengths | `make check-cluster-floorplan` | pass on the final database of `make-signoff-4` (12 chains, 3,476 to 3,486 flops) |
| scan chain definition for hand-off | `make scan-chain-def` (`doc/scan_chains.rst`) | pass in `make-signoff-4` (the file written from the placed database of `view-limit-1`, which stitched the chains as the run did) |
| scan shift through every chain | `make check-scan` | pass on the tile's and the cluster's final netlists of `make-signoff-4` (the cluster's test-mode synchronizer held on, as in sign-off's shift mode; without it 12 of 12 chains stop at the first tile) |
| four-state reset simulation (Icarus) | `make check-reset`, `scripts/sim_reset_4state.sh` | pass on both final netlists (19 and 31 control outputs) |
| MBIST on the cluster netlist, clean and with a fault (R3, R4) | `make check-bist` | pass on the cluster's final netlist of `make-signoff-4` |
| flat timing over both netlists and every tile SPEF, chain hops (R8) | `make check-flat-timing` | **FAIL** in `make-signoff-4` at SS in func, capture and bist: setup -10.5 ps on `u_cfg/tile_q[2]` to `u_cfg/beat_q[61]`, as sign-off; hold +2.4 ps at FF; in `make-signoff-3` it failed in capture only, -1.0 ps on a reset path into tile 0, which the views' input slew limit removed (`view-limit-1`); the hops into the tiles' scan_in latches are set false in capture only after the check traces each latch to SI pins alone with SE held at 0 |
| SLVT share at each level | `scripts/check_slvt.tcl` | tile 25.8%, cluster 15.4% (`make-signoff-4`) |
| clock insertion and skew at the port registers | `check-clocks` of each level's flow | tile pass at every corner and mode; cluster pass at every corner and mode on `make-signoff-4`'s final database (32.9, 24.8 and 22.0 ps at SS, TT and FF against 62.5 ps) |
| static drop at 1.25 times the sweep power (R7) | `scripts/check_ir_margin.py` | 1.25 x (0.172% + 0.791%) = 1.204%, pass (`make-signoff-4`) |
| cells added after synthesis, by class | `make report-cells-tile`, `report-cells-cluster` (`scripts/cell_classes.tcl`) | tile 26,146 synthesized to 28,093; cluster 25,009 to 31,531: clock tree 1,377, repair 5,317, hold 2,379 (`make-signoff-4`; 30,596 in `make-signoff-3`) |
| tile flop-to-flop setup beside the latches' borrowing | `make report-reg2reg-tile` | +87.7 ps at SS in func (`tile-signoff-7`); pass in `make-signoff-4` |
| hand-off views read back by their tools, manifest | `make handoff` | pass on the final databases of `make-signoff-4` (66 files) |

The results are from the final databases of `make-signoff-4`, where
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
cluster's flow, the own checks that need no sign-off output beside the
cluster's sign-off, then flat timing, the bad inputs and the hand-off side by
side. It keeps each step's log, exit code and time in
`build/signoff-status`, prints the wall time, and fails at the end if any
step failed. Its first run from a clean checkout (`make-signoff-1`) built and
signed off the tile in 110 min (78.5 min of flow on 14 threads, then its
sign-off beside the cluster's flow) and did not finish the cluster. The
third (`make-signoff-3`) signed off both levels: the tile's flow took 70.5
min, the cluster's 192.6 min (detailed route 83.4 min, the ECO stage with
its route 63.5 min), the cluster's sign-off 39.8 min, and it ended 5 h 51 min after its
start with the own checks and the hand-off views (`make handoff` PASS); each record gives each
stage's time. The fourth (`make-signoff-4`) took 5 h 3 min (18,205 s) and ended with exit 2 for the cluster's sign-off and flat timing: tile flow 68.9 min,
cluster flow 179.5 min (detailed route 65.7 min, the ECO stage 57.3 min), the
cluster's sign-off 37.1 min, flat timing 12.7 min. `python3 scripts/run_times.py` prints a
run's step and stage times from `build/`. `build/`
may be a link to a cache folder; every result is rebuilt from committed
files.
