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
and `make-signoff-2` rebuilt the same picture), with cells coloured by unit:
the four elements in the middle and east, the halo units in the west third.

![routed cluster](doc/images/cluster_routed.png)

The routed cluster of run `make-signoff-2` (its routed database before the
ECO stage, with the nets renamed for sign-off), tiles and macros as boxes and
the top's cells coloured by unit, clock and hold cells in their own colours:
the configuration unit and the sequencer crowd the south band's middle, where
the detailed route spends its last rounds. The cluster after global routing in
`make-signoff-1` is in `doc/images/cluster_placed.png`.

**Status.** The flow was reworked after commit `3f4630c` to close at the
cause. The tile rebuilt with it is signed off: `tile-signoff-7`, SIGNOFF
PASS, 27 checks, hold +8.8 ps at FF without a later stage, rebuilt to the
last digit of sign-off's figures and signed off again by both runs of
`make signoff` from a clean checkout (`make-signoff-1`, `make-signoff-2`).
The cluster's clock distribution is drawn from the floorplan (a spine to a
driver beside each tile's clock pin and eight band taps balanced to the
tiles, see the specification's clocking section), its logic stays in the
bands, hold is repaired in the flow, and the five clock and timing ECO stages
are retired for one query-driven stage. In `make-signoff-2` (commit
`6a9eb30`) the cluster routed clean (15 rounds, 152 min on 14 threads) with
setup +28.2 ps at SS and hold +11.5 ps at FF on the flow's routed wires;
sign-off on that database (before the ECO stage, nets renamed) passed every
item that it ran but `electrical`, with setup +28.2 ps at SS and hold +4.5 ps
at FF on its own extraction, and the own port-register check passed at every
corner (29.2 ps at SS, 20.2 ps at FF, against 62.5 ps). **The cluster built by the current scripts is not signed off.**
Seven of its nets were over the 320 ps slew limit (up to 341.4 ps; sign-off's
`electrical` FAIL), and the ECO stage's repair of them began a detailed route
over the whole die, which could not end within the session with the views and
sign-off after it; the run was stopped there (5 h 19 min in), so `make
signoff` has still not run to its end and the 6 h target is not shown. An
ECO that swapped the seven drivers to SLVT to keep the wires left 30 open
nets beside them in sign-off and is reverted (`make-signoff-2`). Since that
run the flow renames nets named like an instance in its ECO stage, and its
repair after global routing keeps 30% under the slew limit (10% in the run),
tried at the global route only (`cluster-grt-repair-1`). The last signed-off
cluster (`cluster-signoff-5`, SIGNOFF PASS) is the eco5 database of the
retired ECO stages at commit `3f4630c`, with the tile of `tile-signoff-6`;
the current tile's halo pins on M5 moved with its new straps, so that pair
does not stand for the current scripts. Release 1.0 is not made. The signoff
pending list is empty.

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
| top cells | planned 18,000, ceiling 36,000 | 25,009 synthesized (24,985 in sign-off's count), 31,215 after the ECO stages | `cluster-route-5`, `own-checks-6` |
| tile utilization | 60% | 63.8% routed | `tile-signoff-7` |
| outline (locked goals) | tile 6,700 to 6,850 um2, cluster at most 110,000 um2 | tile 6,785.9 um2, cluster 109,162.1 um2 | `tile-signoff-7`, `cluster-signoff-5` |
| cluster port registers on the new clock tree (own check, routed) | spread at most 62.5 ps | pass: 29.2 ps at SS, 23.5 ps at TT, 20.2 ps at FF (27.6 and 15.3 ps on the tree) | `make-signoff-2` (on its reverted ECO database) |
| cluster hold cells | - | 2,438 after the tree and global route (2,511 in `cluster-route-9`, 3,491 over the retired stages) | `make-signoff-1`, `correlation-1` |
| detailed route time | - | tile 44.2 min on 14 threads (60 on 8, 156 before); cluster 152.2 min on 14 threads, clean after 15 rounds (93.9 min and 11 rounds in `cluster-density-1`, before the wire limit; at 0.55 it stalled at 62 markers) | `make-signoff-1`, `make-signoff-2`, `cluster-density-1`, `tile-route-3` |
| CI (`make test`) | 20 min aim | 16.8 min in a fresh clone with an empty HOME | dry run of `.ci/run` |
| tile outline | 1.4 wide for 1 tall | core 94.88 by 67.77 um (1.400), held since `tile-route-2` | own floorplan check |
| cluster outline | two rows of four, channels at most 12 um | 448.0 by 243.6 um, widest channel 12.000 um | own cluster floorplan check |
| tile sign-off slack, func, shift, capture at SS, TT and FF | 0 | setup met in every mode (0.0 ps is a lockup latch borrowing; flop to flop +87.7 ps at SS in func), hold +8.8 ps at FF | `tile-signoff-7` |
| cluster sign-off slack, four modes | 0 | current flow, routed, before the ECO stage: setup +28.2 ps at SS, hold +4.5 ps at FF (aim +5 ps), `electrical` FAIL on 7 slew pins (`make-signoff-2`, sign-off stopped before `drc`); last signed off: setup +33.5 ps at SS, hold +8.6 ps (`cluster-signoff-5`) | `make-signoff-2`, `cluster-signoff-5` |
| cluster clocks | sign-off's bars | port skew 44.2 ps at SS, 46.4 ps at TT, 49.7 ps at FF against 62.5 ps; clock-pin slew 52.5 ps at TT against 60 ps; tile clock pins 21 to 34 ps at SS after their buffers (130 to 428 ps before) | `cluster-signoff-5`, `cluster-route-7` |
| routing | no overflow, clean | tile 0 markers after 5 rounds (60 min); cluster 0 overflow, 0 markers after 7 rounds, 0 after each ECO stage | `tile-route-3`, `cluster-route-6`, `cluster-route-7`, `cluster-route-8` |
| DRC and LVS | clean | tile pass; cluster LVS pass, DRC pass on 225 of the die's 1,125 windows | `tile-signoff-7`, `cluster-signoff-5` |
| tile clock | slew within sign-off's bar | skew 38.9 ps, port skew 22.8 ps, clock-pin slew 18.9 ps | `tile-signoff-7` |
| tile port registers (own check) | spread at most 62.5 ps | pass at every corner and mode (21.0 ps at the slow corner) | `own-checks-7` |
| SLVT share | at most 35% of cells | tile 26.8%, cluster 16.0% (final databases) | own checks (`own-checks-4`, `own-checks-6`) |
| scan chains | 12, lengths within 2% | tile 385 to 386 flops; cluster 3,476 to 3,486 (0.29%), eco5 database | own checks (`own-checks-4`, `own-checks-6`) |
| scan shift simulation | every chain | pass on the tile's and the cluster's final netlists, the cluster with its test-mode synchronizer held on | own checks (`own-checks-4`, `own-checks-6`) |
| memory BIST simulation | clean and faulty, every macro | pass on the cluster's eco5 netlist (R3, R4) | own checks (`own-checks-6`) |
| four-state reset simulation | no control output unknown | tile pass (19 outputs); cluster pass (31 outputs, eco5 netlist) | own checks (`own-checks-4`, `own-checks-6`) |
| power at the sweep | - | tile 9.79 mW (`tile-signoff-7`), cluster 190.9 mW (the eight tiles at 9.787 mW each and the macros' estimate in it; one run of `cluster-signoff-3` read 112.4 mW, which is its database's 190.7 mW without the tiles' 78.3 mW) | `tile-signoff-6`, `cluster-signoff-5` |
| static IR drop | tile 0.3%, cluster 2.1% | tile 0.172% (0.095% before the M5 straps were halved), cluster 0.793% | `tile-signoff-7`, `cluster-signoff-5` |
| IR drop at 1.25 times the power (own check) | 3.0% | 1.25 x (0.172% + 0.793%) = 1.206%, pass (the tile of `tile-signoff-7` with the cluster of `cluster-signoff-5`) | own checks (`own-checks-7`) |
| flat timing across the hierarchy (own check) | 0 | PASS in every mode at both corners: setup +14.6 ps (func, SS), hold +2.8 ps (FF), +12.5 ps (SS); chain hops (R8) met in shift; capture-mode hops set false after their trace | own checks (`own-checks-6`) |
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
| tile floorplan, utilization and scan rules | `scripts/check_floorplan.tcl` | pass on the final database of `tile-route-3` (63.8%, aspect 1.400) |
| cluster floorplan, bands (every logic cell in a band), halo registers (R9), ports, chains and lengths | `make check-cluster-floorplan` | pass on the global route of `cluster-route-9` (22,556 logic cells, all in the bands) |
| scan chain definition for hand-off | `make scan-chain-def` (`doc/scan_chains.rst`) | written from the cluster's eco5 database, unchanged |
| scan shift through every chain | `make check-scan` | pass on the tile's and the cluster's final netlists (the cluster's test-mode synchronizer held on, as in sign-off's shift mode; without it 12 of 12 chains stop at the first tile) |
| four-state reset simulation (Icarus) | `make check-reset`, `scripts/sim_reset_4state.sh` | pass on both final netlists (19 and 31 control outputs) |
| MBIST on the cluster netlist, clean and with a fault (R3, R4) | `make check-bist` | pass on the cluster's final netlist |
| flat timing over both netlists and every tile SPEF, chain hops (R8) | `make check-flat-timing` | PASS in every mode at both corners (setup +14.6 ps at SS, hold +2.8 ps at FF); all 108 chain hops (R8) met in shift; in capture the hops into the tiles' scan_in latches are set false only after the check traces each latch to SI pins alone with SE held at 0 (it fails with scan_en left free) |
| SLVT share at each level | `scripts/check_slvt.tcl` | tile 26.8%, cluster 16.0% |
| clock insertion and skew at the port registers | `check-clocks` of each level's flow | tile pass at every corner and mode; cluster pass at every corner and mode on `make-signoff-2`'s routed cluster (29.2, 23.5 and 20.2 ps at SS, TT and FF against 62.5 ps; on its reverted ECO database); FAIL on the earlier eco5 database (63.8 and 68.2 ps) |
| static drop at 1.25 times the sweep power (R7) | `scripts/check_ir_margin.py` | 1.25 x (0.095% + 0.793%) = 1.110%, pass |
| cells added after synthesis, by class | `make report-cells-tile`, `report-cells-cluster` (`scripts/cell_classes.tcl`) | tile 26,146 synthesized to 27,035; cluster 25,009 to 31,215 (`correlation-1`, earlier databases) |
| tile flop-to-flop setup beside the latches' borrowing | `make report-reg2reg-tile` | +87.7 ps at SS in func (`tile-signoff-7`) |
| hand-off views read back by their tools, manifest | `make handoff` | pass on the databases of `tile-signoff-6` and `cluster-signoff-5` |

The results are from the tile's ECO database of `tile-signoff-6`
(`own-checks-4`) and the cluster's eco5 database of `cluster-route-8`
(`own-checks-6`), where `make test-own-checks` also ran every bad input
on the eco5 database (exit 0).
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
sign-off beside the cluster's flow) and did not finish the cluster; the
record gives each stage's time. `python3 scripts/run_times.py` prints a
run's step and stage times from `build/`. `build/`
may be a link to a cache folder; every result is rebuilt from committed
files.
