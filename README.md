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

The routed tile (run `tile-route-2`, window depth 8), with cells coloured by
unit: the four elements in the middle and east, the halo units in the west
third. The placed cluster, with tiles and macros as boxes and the top's cells coloured by unit, is in `doc/images/cluster_placed.png` (the placement of run `cluster-cts-1`).

**Status: not signed off.** The tile's sign-off (`tile-signoff-2`) says SIGNOFF OPEN: 26 checks pass, and the RTL check finds 925 registers that it cannot match, because synthesis merged registers that they depend on. The cluster has been placed, given its clock tree and globally routed with no overflow, but its detailed route stalled at 160 markers on the tiles' edges, where the channel straps ended beside the tiles' pins (`cluster-route-3`). The grid now stops those straps 1 um short of the tiles, and the cluster's sign-off, flat timing and the checks on its final netlist have not run. RTL freeze has not
been declared, because the tile's RTL check calls for an RTL change (below).
Every miss stands in `signoff/pending` with its figure.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| sustained updates per cycle | at least 6.0 | 6.15 | signoff `bench`, cluster run `workload` |
| tile latency, input to output register | at most 16 cycles | 15 | signoff `bench`, `tile-signoff-2` |
| bank loop, read address to macro write | at most 26 cycles | 22 (asserted in `katla_bank`) | signoff `bench`, cluster bench |
| tile cells | planned 26,000, ceiling 52,000 | 26,166 synthesized, 24,371 logic cells routed | `tile-window-depth`, `tile-signoff-2` |
| top cells | planned 18,000, ceiling 36,000 | 25,020 synthesized, 29,801 after the tree | `cluster-synth-1`, `cluster-cts-1` |
| tile utilization | 60% | 62.7% routed | `tile-signoff-2` |
| tile outline | 1.4 wide for 1 tall | core 94.88 by 67.77 um (1.400) | own floorplan check |
| cluster outline | two rows of four, channels at most 12 um | 448.0 by 243.6 um, widest channel 12.000 um | own cluster floorplan check |
| tile sign-off slack, func, shift, capture at SS and FF | 0 | setup met in every mode, hold +2.0 ps (FF) | `tile-signoff-2` |
| cluster sign-off slack, four modes | 0 | not run: the cluster is in detailed routing | - |
| cluster global route | no overflow | 0 overflow, 627,904 um | `cluster-route-1` |
| tile DRC, LVS, routing markers | clean | pass, 0 markers | `tile-signoff-2` |
| tile clock | slew within sign-off's bar | skew 38.1 ps, port skew 21.2 ps, clock-pin slew 18.1 ps | `tile-signoff-2` |
| tile port registers (own check) | spread at most 62.5 ps | 34.8 ps slow, 25.3 typical, 19.8 fast | `own-checks-1` |
| SLVT share | at most 35% of cells | tile 26.8% routed, cluster 12.2% placed | `own-checks-1`, `cluster-place-1` |
| scan chains | 12, lengths within 2% | tile 386 to 387 flops; cluster 3,483 to 3,493 (0.29%), placed | `own-checks-1` |
| scan shift simulation | every chain | tile final netlist pass; cluster not run on a final netlist | `own-checks-1` |
| memory BIST simulation | clean and faulty, every macro | pass on the cluster netlist after the tree (not yet the routed one) | `own-checks-1` |
| four-state reset simulation | no control output unknown | tile final netlist: 12 `scan_out` unknown (listed) | `own-checks-1` |
| tile power at the sweep | - | 9.83 mW | `tile-signoff-2` |
| static IR drop, tile | 0.3% | 0.101% | `tile-signoff-2` |
| static IR drop, cluster | 2.1% | not run at sign-off; floorplan estimate 1.9% VDD, 3.4% VSS at the tiles with 48 mW a tile | `cluster-ir-floorplan` |
| mutants caught | 26 of 30, 14 of 20 | tile 29 and 19, cluster 26 and 18 | signoff `mutants` |
| coverage, lines and branches | 90% | tile 100% and 99.1%, cluster 99.8% and 98.4% | signoff `coverage` |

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
| tile floorplan, utilization and scan rules | `scripts/check_floorplan.tcl` | pass on the routed tile |
| cluster floorplan, bands, halo registers (R9), ports, chains and lengths | `make check-cluster-floorplan` | pass on the placed cluster |
| scan chain definition for hand-off | `make scan-chain-def` (`doc/scan_chains.rst`) | written from the placed cluster |
| scan shift through every chain | `make check-scan` | tile final netlist pass; cluster not run on a final netlist |
| four-state reset simulation (Icarus) | `make check-reset`, `scripts/sim_reset_4state.sh` | RTL and synthesized netlists pass; final tile netlist fails on `scan_out` |
| MBIST on the cluster netlist, clean and with a fault (R3, R4) | `make check-bist` | pass on the cluster netlist after the tree |
| flat timing over both netlists and every tile SPEF, chain hops (R8) | `make check-flat-timing` | not run on final netlists |
| SLVT share at each level | `scripts/check_slvt.tcl` | tile 26.8% |
| clock insertion and skew at the port registers | `check-clocks` of each level's flow | tile pass at every corner and mode |
| static drop at 1.25 times the sweep power (R7) | `scripts/check_ir_margin.py` | not run (no cluster sign-off yet) |

No SDC limits the slew on clock paths (`set_max_transition -clock_path`), so
there is no own clock-slew script; sign-off's `clocks` check measures the
clock-pin slew against its own bar.

## Use

```
make test            # what CI runs: model tests, benches, coverage and mutants, tile to global placement, checks
make tile-views      # the tile to GDS, its ECO stage and its views under build/tile
make cluster-views   # the cluster to GDS with the tile's views, its ECO stage and views
make signoff         # both levels from a clean checkout, the signoff command at each, every own check
```

`make signoff` keeps each step's log and exit code in `build/signoff-status`
and fails at the end if any step failed. It takes several hours. `build/` may
be a link to a cache folder; every result is rebuilt from committed files.
