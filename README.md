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
to `make-signoff-5` rebuilt the same database), with cells coloured by unit:
the four elements in the middle and east, the halo units in the west third.

![routed cluster](doc/images/cluster_routed.png)

The routed cluster of run `make-signoff-5` (its final database, after the
ECO stage; not signed off: 122 router markers at bank 1's second macro), tiles and macros as boxes and the top's cells coloured by unit,
clock and hold cells in their own colours: the configuration unit and the
sequencer crowd the south band's middle. The cluster after global routing in
`make-signoff-1` is in `doc/images/cluster_placed.png`.

**Status.** The cluster's RTL was mended after freeze (see RTL freeze) and
both levels were laid out again in `make-signoff-5` (commits `0cc8be6` for
the tile, `398f070` to `d32e4ae` for the cluster; see its record). The tile
is **SIGNOFF PASS** (27 checks, the same figures as before). The cluster is
**SIGNOFF FAIL** on two items, routing and LVS, both from 122 router markers
over and beside bank 1's second macro, where detailed routing stalled (141
markers after 8 rounds) and the ECO stage's route left 122; they stand in
`signoff/pending`. Every other cluster check passes: setup +81.6 ps at SS
and hold +4.8 ps at FF in every mode, no pin over a slew or capacitance
limit (the ECO stage now buffers tile inputs whose routed slew is over 114
ps), clocks, IR 0.791%, bench, coverage, mutants and gate-level simulation.
Every own check passes on the final databases, three of them after their
inputs were brought to the new design (the floorplan check's list of repeaters,
the scan chain definition, the cell classes). A clean rebuild of commit `860ea0e`
(`make-signoff-6`) gave the same layout and figures (122 router markers in the
ECO stage's report). Its cluster GDS breaks the kit's spacing at the same
macro, which the sign-off `drc` check's default draw of windows does not
reach: 18 gaps over the whole die in the project's metal gap check, and 22
markers of four rules when `--seed 28` draws windows there (pending, `tool:`
row; see Tools). So neither the cluster at the
current commit nor `make-signoff-4` is signed off; the last signed-off
cluster is `make-signoff-3`'s (commit `0c4820a`, RTL before the mend).
Release 1.0 is not made.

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
| top cells | planned 18,000, ceiling 36,000 | 25,088 synthesized (25,064 in sign-off's count), 31,756 logic cells in the final database | `make-signoff-5` |
| tile utilization | 60% | 63.8% routed | `tile-signoff-7` |
| outline (locked goals) | tile 6,700 to 6,850 um2, cluster at most 110,000 um2 | tile 6,785.9 um2, cluster 109,162.1 um2 | `make-signoff-5` |
| cluster port registers on the new clock tree (own check, routed) | spread at most 62.5 ps | pass: 28.7 ps at SS, 23.2 ps at TT, 20.5 ps at FF, every mode | `make-signoff-5` (final database) |
| cluster hold cells | - | 2,351 in the final database, 4 of them added by the ECO stage | `make-signoff-5` |
| detailed route time | - | tile 41.0 min on 14 threads (`make-signoff-4`; the same database in `make-signoff-5`); cluster 46.9 min for 8 rounds, stopped there since `make-signoff-5` because the router stalled at bank 1's second macro (141 markers), and 37.7 min for the ECO stage's route | `make-signoff-5` |
| CI (`make test`) | 20 min aim | 13.7 min in a fresh clone with an empty HOME at commit `aec84a7`, with the depth benches and the metal gap check's test (the cluster's mutants take most of it, since they run the MBIST reset sweeps) | dry run of `.ci/run` |
| tile outline | 1.4 wide for 1 tall | core 94.88 by 67.77 um (1.400), held since `tile-route-2` | own floorplan check |
| cluster outline | two rows of four, channels at most 12 um | 448.0 by 243.6 um, widest channel 12.000 um | own cluster floorplan check |
| tile sign-off slack, func, shift, capture at SS, TT and FF | 0 | setup met in every mode (0.0 ps is a lockup latch borrowing; flop to flop +87.7 ps at SS in func), hold +8.8 ps at FF | `tile-signoff-7`, `make-signoff-5` (the same figures) |
| cluster sign-off slack, four modes | 0 | setup +81.6 ps at SS in func, capture and bist, +845.6 ps in shift; hold +4.8 ps at FF in every mode (aim +5 ps) | `make-signoff-5` |
| cluster clocks | sign-off's bars | clocks 32 of 32 pass; clock-pin slew 21.9 ps | `make-signoff-5` |
| routing | no overflow, clean | tile 0 markers; cluster 0 overflow, **122 markers** after the ECO stage (sign-off routing 4 of 17, pending) | `make-signoff-5` |
| DRC and LVS | clean | tile pass; cluster DRC pass on the default draw of windows, **fail with `--seed 28`** (22 markers: M5.S.2 2, M6.S.2 8, V5 11, V6 1; pending, `tool:` row), **LVS 6 of 7** (18 shorts from the router's markers, pending) | `make-signoff-6`, `drc-seed28-6` |
| metal and via spacing over the whole die (own check) | the kit's spacing | tile pass; cluster **fail: 18 gaps** at bank 1's second macro (M5 wire ends 10 nm apart once, M6 wire ends 2 nm apart four times, V5 cuts 24 to 32 nm apart 12 times, V6 cuts 32 nm apart once) | `make-signoff-6` |
| tile clock | slew within sign-off's bar | skew 38.9 ps, port skew 22.8 ps, clock-pin slew 18.9 ps | `tile-signoff-7` |
| tile port registers (own check) | spread at most 62.5 ps | pass at every corner and mode (21.0 ps at the slow corner) | `own-checks-7` |
| SLVT share | at most 35% of cells | pass at both levels (final databases) | own checks (`make-signoff-5`) |
| scan chains | 12, lengths within 2% | tile 385 to 386 flops; cluster 3,476 to 3,486 (0.29%) | own checks (`make-signoff-5`) |
| scan shift simulation | every chain | pass on the tile's and the cluster's final netlists | own checks (`make-signoff-5`) |
| memory BIST simulation | clean and faulty, every macro | pass on the cluster's final netlist (R3, R4, D4) | own checks (`make-signoff-5`) |
| four-state reset simulation | no control output unknown | pass at both levels on the final netlists | own checks (`make-signoff-5`) |
| power at the sweep | - | tile 9.79 mW, cluster 190.45 mW | `make-signoff-5` |
| static IR drop | tile 0.3%, cluster 2.1% | tile 0.172%, cluster 0.791% | `make-signoff-5` |
| IR drop at 1.25 times the power (own check) | 3.0% | 1.25 x (0.172% + 0.791%) = 1.204%, pass | own checks (`make-signoff-5`) |
| flat timing across the hierarchy (own check) | 0 | pass in every mode: setup +81.6 ps at SS, hold +0.7 ps at FF in func (typical-only SRAM view, an estimate) | own checks (`make-signoff-5`) |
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

Two limits of the sign-off command's `drc` check on ASAP7 are open in
`signoff/pending` as a `tool:` row, with the project's metal gap check
(`scripts/check_metal_gaps.py`) standing in. The check runs the flow's deck on
a drawn fifth of a large die's 10 um windows (the cluster: 225 of 1125), so a
fault outside them does not show: on `make-signoff-6`'s cluster the default
draw passes and `--seed 28` fails with 22 markers. And the deck's M2 and M3
spacing rules only judge shapes with no edge under 36 nm (or none over
24 nm), so no routed M2 or M3 wire, whose ends are 18 nm edges, is measured at
all; the flow deck passes a 25 nm M2 wire-end gap and a 15 nm M3 side gap of
the metal gap check's bad case. The metal gap check measures every gap of
M2 to M7 and every cut pair of V1 to V7 over the whole die against the rule
text's spacings, on edges of any length; it does not measure the corner,
tip-to-tip on adjacent tracks or parallel run length rules, nor any other
layer, so the deck's other rules are judged on the sampled windows only. CI
builds no routed layout (the tile to global placement only), so no CI output
can show a GDS fault; `make signoff` runs the check on both final GDS files.

## Own checks

The sign-off command judges the design. The project's own scripts cover what
it does not measure, and each has a bad input in `tests/cases/` that it is
seen to fail on (`make test-own-checks`):

| check | script or target | last result |
| --- | --- | --- |
| tile floorplan, utilization and scan rules | `scripts/check_floorplan.tcl` | pass on the final database of `make-signoff-5` (63.8%, aspect 1.400) |
| cluster floorplan, bands (every logic cell in a band), halo registers (R9), ports, chains and lengths | `make check-cluster-floorplan` | pass on the final database of `make-signoff-5` (12 chains, 3,476 to 3,486 flops) |
| scan chain definition for hand-off | `make scan-chain-def` (`doc/scan_chains.rst`) | pass in `make-signoff-5` after the file was regenerated from its final database (the mended RTL changes the chains); the committed file was the earlier design's and failed in the run |
| scan shift through every chain | `make check-scan` | pass on the tile's and the cluster's final netlists of `make-signoff-5` (the cluster's test-mode synchronizer held on, as in sign-off's shift mode; without it 12 of 12 chains stop at the first tile) |
| four-state reset simulation (Icarus) | `make check-reset`, `scripts/sim_reset_4state.sh` | pass on both final netlists (19 and 31 control outputs) |
| MBIST on the cluster netlist, clean and with a fault (R3, R4) | `make check-bist` | pass on the cluster's final netlist of `make-signoff-5` |
| flat timing over both netlists and every tile SPEF, chain hops (R8) | `make check-flat-timing` | pass in `make-signoff-5` in every mode: setup +81.6 ps at SS, hold +0.7 ps at FF; chain hops met in shift |
| SLVT share at each level | `scripts/check_slvt.tcl` | pass at both levels (`make-signoff-5`) |
| clock insertion and skew at the port registers | `check-clocks` of each level's flow | tile pass at every corner and mode; cluster pass at every corner and mode on `make-signoff-5`'s final database (32.9, 24.8 and 22.0 ps at SS, TT and FF against 62.5 ps) |
| static drop at 1.25 times the sweep power (R7) | `scripts/check_ir_margin.py` | 1.25 x (0.172% + 0.791%) = 1.204%, pass (`make-signoff-5`) |
| cells added after synthesis, by class | `make report-cells-tile`, `report-cells-cluster` (`scripts/cell_classes.tcl`) | tile 26,146 synthesized to 28,093; cluster 25,088 to 31,756 (clock tree 1,516, repair 5,334 with 36 ECO macro input buffers, hold 2,351), pass after the ECO buffers got their class (`make-signoff-5`) |
| tile flop-to-flop setup beside the latches' borrowing | `make report-reg2reg-tile` | +87.7 ps at SS in func (`tile-signoff-7`); pass in `make-signoff-5` |
| hand-off views read back by their tools, manifest | `make handoff` | pass on the final databases of `make-signoff-5` |
| metal and via spacing on M2 to M7 and V1 to V7 over the whole die, short edges included | `make check-metal-gaps-tile`, `check-metal-gaps-cluster` (`scripts/check_metal_gaps.py`; bad input `make test-metal-gaps`, also in `make test`) | tile pass; **cluster FAIL, 18 gaps**, all at x 203 to 218 um, y 20 to 35 um (bank 1's second macro), on `make-signoff-6`'s final GDS |
| the tile bench at window depths 12 and 16, which the sign-off bench cannot set | `make bench-depths` (`scripts/bench_depth.sh`) | 12 of 12 runs pass at each depth; its bad input (the east boundary read one stage early) fails 11 of 12 at depth 16 (`make test-bench-depths`, also in `make test`) |

The results are from the final databases of `make-signoff-5`, where
`make test-own-checks` ran every bad input (see that record).
The records list the commands and their last lines, and the bad inputs run
on each.

No SDC limits the slew on clock paths (`set_max_transition -clock_path`), so
there is no own clock-slew script; sign-off's `clocks` check measures the
clock-pin slew against its own bar.

## Use

```
make test            # what CI runs: model tests, benches, coverage and mutants, the tile bench at depths 12 and 16, tile to global placement, checks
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
