SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR ?= /tmp

PYTHON ?= python3
TILE = $(MAKE) --no-print-directory -f flow/tile/Makefile
CLUSTER = $(MAKE) --no-print-directory -f flow/cluster/Makefile

.DEFAULT_GOAL := test
include mk/checks.mk

.PHONY: test model-test vectors bench mutants flow-ci early check-floorplan \
        signoff signoff-tile signoff-cluster clean

# continuous integration: model, benches and mutants at both levels, the tile
# through global placement with its floorplan check, early sign-off of both
test: model-test bench flow-ci check-floorplan early

model-test:
	$(PYTHON) -m pytest -q model

vectors:
	$(PYTHON) model/gen_vectors.py

bench:
	signoff run signoff/tile.toml -j 4 --only lock,design,bench,mutants
	signoff run signoff/cluster.toml -j 4 --only lock,design,bench,mutants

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

# full rebuild of both levels to GDS, then the whole sign-off
signoff: signoff-tile signoff-cluster

signoff-tile:
	$(TILE) abstract
	signoff run signoff/tile.toml

signoff-cluster: signoff-tile
	$(CLUSTER) finish
	signoff run signoff/cluster.toml

clean:
	rm -rf build/tile build/cluster build/signoff
