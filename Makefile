SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp

PYTHON ?= python3
TILE = $(MAKE) --no-print-directory -f flow/tile/Makefile
CLUSTER = $(MAKE) --no-print-directory -f flow/cluster/Makefile

.DEFAULT_GOAL := test
include mk/checks.mk
include mk/cluster_checks.mk
include mk/flat.mk
include mk/bist.mk
include mk/signoff.mk
include mk/handoff.mk
include mk/cells.mk

.PHONY: test model-test vectors bench mutants flow-ci early check-floorplan \
        clean

# continuous integration: model, benches, coverage and mutants at both levels, the tile
# through global placement with its floorplan check, early sign-off of both
test: model-test bench flow-ci check-floorplan early

model-test:
	$(PYTHON) -m pytest -q model

vectors:
	$(PYTHON) model/gen_vectors.py

bench:
	signoff run signoff/tile.toml -j 4 --only lock,design,bench,coverage,mutants
	signoff run signoff/cluster.toml -j 4 --only lock,design,bench,coverage,mutants

# tile through global placement; the flow stops on an unconstrained endpoint,
# an unmatched constraint, an illegal macro or an unconnected supply
flow-ci:
	$(TILE) gpl

check-floorplan:
	TILE_ODB=$$($(TILE) -s placed-db) TILE_CONFIG=flow/tile/config.mk \
	  openroad -no_splash -no_init -threads 1 -exit scripts/check_floorplan.tcl

early:
	signoff run signoff/tile.toml -j 4 --early $$($(TILE) -s placed-db)
	$(CLUSTER) synth
	signoff run signoff/cluster.toml -j 4 --early $$($(CLUSTER) -s synth-netlist)

# tile stages: make tile-synth, tile-floorplan, tile-place, tile-cts, ...
tile-%:
	$(TILE) $*

cluster-%:
	$(CLUSTER) $*

clean:
	rm -rf build/tile build/cluster build/signoff
