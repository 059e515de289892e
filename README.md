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

The routed tile (run `tile-route-1`, window depth 8), with cells coloured by
unit: the four elements in the middle and east, the halo units in the west
third. The placed cluster is in `doc/images/cluster_placed.png` (run
`cluster-place-1`).

**Status: not signed off.** The tile has been routed to GDS with no router
marker, and its first full sign-off run (`tile-signoff-1`) passed slack in
every mode at both corners, DRC, LVS, routing, grid, clocks and sdc. It
failed because the clock tree builder dropped the clock pin of one clock
gate, leaving 32 flops unclocked, and because the scan outputs lost their
port buffers; both are fixed in the flow (a scripted ECO for the first) but
not yet signed off. The cluster has been placed, with the tile represented
by views of its clock-tree database, and has not been routed. RTL freeze has
not been declared. Every miss stands in `signoff/pending` with its figure.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| sustained updates per cycle | at least 6.0 | 6.15 | signoff `bench`, cluster run `workload` |
| tile latency, input to output register | at most 16 cycles | 15 | signoff `bench`, tile bench |
| bank loop, read address to macro write | at most 26 cycles | 22 (asserted in `katla_bank`) | signoff `bench`, cluster bench |
| tile cells (synthesis, window depth 8) | planned 26,000, ceiling 52,000 | 26,166 | `tile-window-depth` |
| top cells (synthesis) | planned 18,000, ceiling 36,000 | 25,020 | `cluster-synth-1` |
| tile utilization | 60% | 59.1% placed, 62.6% routed | `tile-synth-cts-2`, `tile-route-1` |
| tile outline | 1.4 wide for 1 tall | 94.9 by 67.8 um core | `tile-synth-cts-2` |
| cluster outline | two rows of four, channels at most 12 um | 448.0 by 243.6 um, channels 11.97 and 11.86 um | `cluster-place-1` |
| placed setup, slow corner | within 62 ps of the period | tile +113.8 ps, cluster +56.2 ps | `tile-synth-cts-2`, `cluster-place-1` |
| tile routed setup and hold (flow) | 0 | +14.9 ps, +1.2 ps, no overflow, no router marker | `tile-route-1` |
| tile sign-off slack, every mode and corner | 0 | setup func +72.0, capture +15.9, shift 0.0 ps; hold +1.2 ps (32 unclocked flops left out) | `tile-signoff-1` |
| tile DRC and LVS | clean | pass | `tile-signoff-1` |
| tile clock-pin slew, typical | 60 ps | 20.6 ps | `tile-signoff-1` |
| SLVT share | at most 35% of cells | tile 28.4% placed, cluster 12.2% placed | `tile-synth-cts-2`, `cluster-place-1` |
| scan chains | 12, lengths within 2% | tile 386 to 387 flops; cluster 3,484 to 3,494 (trial) | scan shift simulation |
| static IR drop, cluster | 2.1% | 9.6% VDD, 15.4% VSS worst node on the floorplan (1.9% and 3.4% at the tiles); estimate | `cluster-ir-floorplan` |
| static IR drop, tile | 0.3% | 0.13% VDD, 0.22% VSS (flow estimate, vectorless) | `tile-synth-place-1` |
| mutants caught | 26 of 30, 14 of 20 | tile 29 and 19, cluster 26 and 18 | signoff `mutants` |
| coverage, lines and branches | 90% | tile 100% and 99.1%, cluster 99.8% and 98.4% | signoff `coverage` |

Figures that involve the macros rest on the platform's `fakeram_256x64`
views, which are typical-only and have no power model, and are estimates.
The drop figures come from OpenROAD's analysis on the floorplan, not from
sign-off. The tile power behind them is vectorless.

The top is 39% over its planned size, mostly in the bank controllers, which
register the 64-bit read, multiplexer, write and load data of both macros.
The tile reached its planned size only at the smallest allowed window depth,
which is also the schedule's minimum (see the specification, Window).

## Layout

| path | content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | tile and cluster testbenches, the SRAM model, generated vectors |
| `model/` | bit-exact reference model, its tests, the vector generator |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and the project's Tcl hooks by level |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, model |
| `runs/` | run table and records |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |

## Tools

The build needs the tools of the `chip` machine image: Yosys with
`read_slang`, OpenROAD and OpenSTA, OpenROAD-flow-scripts with its ASAP7
platform (`$FLOW_HOME`), Verilator 5, Icarus Verilog, KLayout, Python 3 with
pytest, and the machine's `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS counts as signed off.

## Own checks

The sign-off command judges the design. The project's own scripts cover what
it does not measure, each with a bad case in `tests/cases/` that it must
fail on: the floorplan and scan rules of the placed tile
(`scripts/check_floorplan.tcl`), a four-state reset simulation in Icarus
(`make check-reset`), a scan shift simulation through every chain
(`make check-scan`), the SLVT share and the clock at the port registers.
BIST on the final netlist and flat timing across both levels have not been
written yet.

## Use

```
make test            # what CI runs: model tests, benches and mutants, tile to global placement, checks
make tile-place      # tile synthesis, floorplan and placement under build/tile
make cluster-place   # cluster under build/cluster (needs the tile's views)
make signoff         # both levels from a clean checkout to GDS, then the full sign-off
```

`build/` may be a link to a cache folder; every result is rebuilt from
committed files.
