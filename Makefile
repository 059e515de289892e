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
        flow-ci early early-tile early-cluster check-floorplan clean

# continuous integration: model, benches, coverage and mutants at both levels, the tile
# through global placement with its floorplan check, early sign-off of both. The three
# branches run side by side on pinned threads (3 for the tile's bench, 6 for the cluster's, whose
# mutants run the MBIST reset sweeps, 4 for the tile flow, 1 for the cluster's synthesis), each
# sign-off run in a folder of its own.
test:
	$(MAKE) --no-print-directory -j 4 -O model-test bench-tile bench-cluster ci-tile ci-cluster

ci-tile:
	$(SUBMAKE) flow-ci NUM_CORES=4
	$(SUBMAKE) check-floorplan early-tile

ci-cluster:
	$(SUBMAKE) early-cluster

model-test:
	$(PYTHON) -m pytest -q model

vectors:
	$(PYTHON) model/gen_vectors.py

bench: bench-tile bench-cluster

bench-tile:
	signoff run signoff/tile.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/tile-bench

bench-cluster:
	signoff run signoff/cluster.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/cluster-bench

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
