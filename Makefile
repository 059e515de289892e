SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp

PYTHON ?= python3
# The flow's makefiles run their steps one at a time: a parent's -j must not reach them.
TILE = $(MAKE) --no-print-directory -j1 -f flow/tile/Makefile
CLUSTER = $(MAKE) --no-print-directory -j1 -f flow/cluster/Makefile
SUBMAKE = $(MAKE) --no-print-directory -j1

.DEFAULT_GOAL := test
include mk/checks.mk
include mk/cluster_checks.mk
include mk/flat.mk
include mk/bist.mk
include mk/signoff.mk
include mk/handoff.mk
include mk/cells.mk

.PHONY: test ci-tile ci-cluster model-test vectors bench bench-tile bench-cluster mutants \
        bench-depths test-bench-depths test-metal-gaps flow-ci early early-tile early-cluster check-floorplan clean

# continuous integration: model, benches, coverage and mutants at both levels, the tile bench at
# the other window depths, the tile through global placement with its floorplan check, early
# sign-off of both. The branches run side by side on pinned threads (1 for the model's tests and
# the depth benches, 3 for the tile's bench, 6 for the cluster's, whose mutants run the MBIST reset
# sweeps, 4 for the tile flow, 1 for the cluster's synthesis), each sign-off run in a folder of
# its own.
test:
	$(MAKE) --no-print-directory -j 4 -O model-test bench-tile bench-cluster ci-tile ci-cluster

# the model's tests, then the tile bench at window depths 12 and 16 and its bad input, and the
# metal gap check's test, one after another on 1 thread
model-test:
	$(PYTHON) -m pytest -q model
	$(SUBMAKE) bench-depths BENCH_DEPTH_THREADS=1
	$(SUBMAKE) test-bench-depths BENCH_DEPTH_THREADS=1
	$(SUBMAKE) test-metal-gaps

ci-tile:
	$(SUBMAKE) flow-ci NUM_CORES=4
	$(SUBMAKE) check-floorplan early-tile

ci-cluster:
	$(SUBMAKE) early-cluster

vectors:
	$(PYTHON) model/gen_vectors.py

bench: bench-tile bench-cluster

bench-tile:
	signoff run signoff/tile.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/tile-bench

bench-cluster:
	signoff run signoff/cluster.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/cluster-bench

# the tile bench at the other window depths that the specification allows; the sign-off bench runs
# the design's depth of 8
bench-depths:
	scripts/bench_depth.sh 12 build/bench-depth/12
	scripts/bench_depth.sh 16 build/bench-depth/16

# its bad input: the east boundary read of element column 1 one stage early, at depth 16
test-bench-depths:
	mkdir -p build/bench-depth
	! scripts/bench_depth.sh 16 build/bench-depth/bad-16 tests/cases/tile_ctl_boundary_slot1.sed \
	  > build/bench-depth/bad-16.log
	cat build/bench-depth/bad-16.log
	grep -E '^BENCH_DEPTH FAIL depth 16: [0-9]+ of [0-9]+ runs passed$$' build/bench-depth/bad-16.log
	grep -E '^FAIL  .*result word' build/bench-depth/bad-16.log

# the metal gap check over the whole die of each level's final GDS (the tile routes up to M6)
METAL_GAPS_tile = M2,M3,M4,M5,M6,V1,V2,V3,V4,V5
METAL_GAPS_cluster = $(METAL_GAPS_ALL)
check-metal-gaps-%:
	$(PYTHON) scripts/check_metal_gaps.py --gds build/$*/results/asap7/$*/eco/6_final.gds \
	  --top katla_$* --layers $(METAL_GAPS_$*)

# the metal gap check on its generated cases: each gap of the bad case found, none in the good
METAL_GAPS_CASE = build/checks/metal_gaps
METAL_GAPS_ALL = M2,M3,M4,M5,M6,M7,V1,V2,V3,V4,V5,V6,V7
test-metal-gaps:
	mkdir -p $(METAL_GAPS_CASE)
	$(PYTHON) tests/cases/metal_gaps_case.py bad $(METAL_GAPS_CASE)/bad.gds
	$(PYTHON) tests/cases/metal_gaps_case.py good $(METAL_GAPS_CASE)/good.gds
	! $(PYTHON) scripts/check_metal_gaps.py --gds $(METAL_GAPS_CASE)/bad.gds --top gaps_case \
	  --layers $(METAL_GAPS_ALL) > $(METAL_GAPS_CASE)/bad.log
	cat $(METAL_GAPS_CASE)/bad.log
	grep -x "check_metal_gaps: FAIL 10 gaps below the kit's spacing in gaps_case" $(METAL_GAPS_CASE)/bad.log
	grep -F 'GAP M6 along at (1.001, 1.000) um: 2.00 nm over 32.00 nm' $(METAL_GAPS_CASE)/bad.log
	grep -F 'GAP M6 along at (1.010, 11.017) um: 20.00 nm over 1.00 nm' $(METAL_GAPS_CASE)/bad.log
	grep -F 'GAP M2 along at (1.012, 5.000) um: 25.00 nm over 18.00 nm' $(METAL_GAPS_CASE)/bad.log
	$(PYTHON) scripts/check_metal_gaps.py --gds $(METAL_GAPS_CASE)/good.gds --top gaps_case \
	  --layers $(METAL_GAPS_ALL)
	rm -f $(METAL_GAPS_CASE)/missing.gds
	! $(PYTHON) scripts/check_metal_gaps.py --gds $(METAL_GAPS_CASE)/missing.gds --top gaps_case \
	  > $(METAL_GAPS_CASE)/missing.log
	grep 'check_metal_gaps: FAIL' $(METAL_GAPS_CASE)/missing.log

# tile through global placement; the flow stops on an unconstrained endpoint,
# an unmatched constraint, an illegal macro or an unconnected supply
flow-ci:
	$(TILE) gpl

check-floorplan:
	TILE_ODB=$$($(TILE) -s placed-db) TILE_CONFIG=flow/tile/config.mk \
	  openroad -no_splash -no_init -threads 1 -exit scripts/check_floorplan.tcl

early: early-tile early-cluster

early-tile:
	signoff run signoff/tile.toml -j 2 --early $$($(TILE) -s placed-db) --out build/signoff/tile-early

early-cluster:
	$(CLUSTER) synth
	signoff run signoff/cluster.toml -j 2 --early $$($(CLUSTER) -s synth-netlist) --out build/signoff/cluster-early

# tile stages: make tile-synth, tile-floorplan, tile-place, tile-cts, ...
tile-%:
	$(TILE) $*

cluster-%:
	$(CLUSTER) $*

clean:
	rm -rf build/tile build/cluster build/signoff
