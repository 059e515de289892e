# Full sign-off: both levels rebuilt to GDS with their ECO stage and views, the signoff command
# at each level, the project's own checks on the final databases and netlists, and the hand-off
# views. Independent steps run side by side on pinned threads: the tile's flow beside the
# cluster's synthesis, the tile's sign-off beside the cluster's flow, the own checks that need no
# sign-off output beside the cluster's sign-off, and then the checks that read sign-off's outputs
# side by side. Every step runs even when an earlier one fails; its exit code, time and log go to
# $(SIGNOFF_STATUS), and the summary at the end fails when any step did. `make signoff` writes
# each level's figures to runs/signoff.csv (signoff --record), to be committed with the run's
# record. `make release` is the same run with sign-off's release bars, which compares its figures
# with that file and may not record.

SIGNOFF_STATUS = build/signoff-status
TILE_FINAL = build/tile/results/asap7/tile/eco
CLUSTER_FINAL = build/cluster/results/asap7/cluster/eco
SIGNOFF_ARGS ?= --record
TILE_FLOW_CORES ?= 14
CLUSTER_FLOW_CORES ?= 14

# run one step, keep its log, exit code and time, show its last lines
step = mkdir -p $(SIGNOFF_STATUS); start=$$(date +%s); \
  ( $(2) ) > $(SIGNOFF_STATUS)/$(1).log 2>&1; \
  echo $$? > $(SIGNOFF_STATUS)/$(1).rc; echo $$(( $$(date +%s) - start )) > $(SIGNOFF_STATUS)/$(1).time; \
  echo "== $(1): exit $$(cat $(SIGNOFF_STATUS)/$(1).rc), $$(cat $(SIGNOFF_STATUS)/$(1).time) s"; \
  tail -n 4 $(SIGNOFF_STATUS)/$(1).log

.PHONY: signoff release signoff-phase-1 signoff-phase-2 signoff-phase-3 signoff-phase-4 \
  signoff-tile-flow signoff-cluster-synth signoff-tile-run signoff-cluster-flow signoff-cluster-run \
  signoff-checks signoff-flat signoff-bad-inputs signoff-after signoff-summary test-own-checks

signoff:
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	date +%s > $(SIGNOFF_STATUS)/start
	$(MAKE) --no-print-directory -j 2 signoff-tile-flow signoff-cluster-synth
	$(MAKE) --no-print-directory -j 2 signoff-tile-run signoff-cluster-flow
	$(MAKE) --no-print-directory -j 2 signoff-cluster-run signoff-checks
	$(MAKE) --no-print-directory -j 3 signoff-flat signoff-bad-inputs signoff-after
	$(MAKE) --no-print-directory signoff-summary

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release

# the tile to its views, the cluster's synthesis, which needs no view of the tile
signoff-tile-flow:
	$(call step,tile-flow,$(TILE) views NUM_CORES=$(TILE_FLOW_CORES))

signoff-cluster-synth:
	$(call step,cluster-synth,$(CLUSTER) synth)

signoff-tile-run:
	$(call step,signoff-tile,signoff run signoff/tile.toml -j 4 $(SIGNOFF_ARGS))

signoff-cluster-flow:
	$(call step,cluster-flow,$(CLUSTER) views NUM_CORES=$(CLUSTER_FLOW_CORES))

signoff-cluster-run:
	$(call step,signoff-cluster,signoff run signoff/cluster.toml -j 12 $(SIGNOFF_ARGS))

# own checks on the final databases and netlists, beside the cluster's sign-off
signoff-checks:
	$(call step,tile-floorplan,TILE_ODB=$(TILE_FINAL)/6_final.odb TILE_CONFIG=flow/tile/config.mk \
	  openroad -no_splash -no_init -threads 1 -exit scripts/check_floorplan.tcl)
	$(call step,cluster-floorplan,$(SUBMAKE) check-cluster-floorplan \
	  CLUSTER_CHECK_ODB=$(CLUSTER_FINAL)/6_final.odb CLUSTER_CHECK_TILE_ODB=$(TILE_FINAL)/6_final.odb)
	$(call step,scan-chain-definition,$(SUBMAKE) scan-chain-def \
	  CLUSTER_CHECK_ODB=$(CLUSTER_FINAL)/6_final.odb SCAN_CHAIN_DEF=$(SIGNOFF_STATUS)/scan_chains.rst \
	  && diff -q $(SIGNOFF_STATUS)/scan_chains.rst doc/scan_chains.rst)
	$(call step,tile-slvt,TILE_ODB=$(TILE_FINAL)/6_final.odb \
	  openroad -no_splash -no_init -threads 1 -exit scripts/check_slvt.tcl)
	$(call step,cluster-slvt,TILE_ODB=$(CLUSTER_FINAL)/6_final.odb \
	  openroad -no_splash -no_init -threads 1 -exit scripts/check_slvt.tcl)
	$(call step,tile-port-clocks,$(TILE) check-clocks)
	$(call step,cluster-port-clocks,$(CLUSTER) check-clocks)
	$(call step,tile-scan-shift,$(SUBMAKE) check-scan SCAN_LEVEL=tile \
	  SCAN_ODB=$(TILE_FINAL)/6_final.odb SCAN_CHAINS=build/tile/results/asap7/tile/base/scan_chains.txt)
	$(call step,cluster-scan-shift,$(SUBMAKE) check-scan SCAN_LEVEL=cluster \
	  SCAN_ODB=$(CLUSTER_FINAL)/6_final.odb SCAN_TILE_ODB=$(TILE_FINAL)/6_final.odb \
	  SCAN_CHAINS=build/cluster/results/asap7/cluster/base/scan_chains.txt)
	$(call step,tile-reset-4state,scripts/sim_reset_4state.sh tile netlist $(TILE_FINAL)/6_final.v)
	$(call step,cluster-reset-4state,scripts/sim_reset_4state.sh cluster netlist \
	  $(CLUSTER_FINAL)/6_final.v $(TILE_FINAL)/6_final.v)
	$(call step,bist-netlist,$(SUBMAKE) check-bist)
	$(call step,tile-metal-gaps,$(SUBMAKE) check-metal-gaps-tile)
	$(call step,cluster-metal-gaps,$(SUBMAKE) check-metal-gaps-cluster)
	$(call step,tile-bench-depths,$(SUBMAKE) bench-depths)
	$(call step,tile-cells,$(SUBMAKE) report-cells-tile)
	$(call step,cluster-cells,$(SUBMAKE) report-cells-cluster)

# checks that read sign-off's outputs, and the hand-off views, in three lines side by side: the
# flat timing (four single-thread sessions at a time), the own checks on their bad inputs (one
# thread), and the rest (make-signoff-3 ran them one after another: 47 min)
signoff-flat:
	$(call step,flat-timing,$(SUBMAKE) check-flat-timing)

signoff-bad-inputs:
	$(call step,bad-inputs,$(SUBMAKE) test-own-checks)

signoff-after:
	$(call step,ir-margin,$(PYTHON) scripts/check_ir_margin.py)
	$(call step,tile-reg2reg,$(SUBMAKE) report-reg2reg-tile)
	$(call step,handoff,$(SUBMAKE) handoff)

signoff-summary:
	@status=0; for rc in $(SIGNOFF_STATUS)/*.rc; do \
	  code=$$(cat $$rc); name=$$(basename $$rc .rc); time=$$(cat $(SIGNOFF_STATUS)/$$name.time); \
	  if [ "$$code" = 0 ]; then echo "pass  $$name ($$time s)"; else echo "FAIL  $$name (exit $$code, $$time s)"; status=1; fi; \
	done; \
	echo "wall time $$(( $$(date +%s) - $$(cat $(SIGNOFF_STATUS)/start) )) s"; \
	grep -h '^SIGNOFF ' $(SIGNOFF_STATUS)/signoff-*.log || { echo "no signoff verdict"; status=1; }; \
	exit $$status

# each own check seen to fail on its bad input
test-own-checks:
	mkdir -p build/checks
	$(TILE) test-checks
	$(MAKE) --no-print-directory test-sim-checks
	$(MAKE) --no-print-directory test-cluster-checks CLUSTER_CHECK_ODB=$(CLUSTER_FINAL)/6_final.odb \
	  CLUSTER_CHECK_TILE_ODB=$(TILE_FINAL)/6_final.odb
	$(MAKE) --no-print-directory test-flat-timing
	$(MAKE) --no-print-directory test-bist
	! $(PYTHON) scripts/check_ir_margin.py --tile tests/cases/ir_tile_report.json \
	  --cluster tests/cases/ir_cluster_over.json > build/checks/ir_over.log
	grep -x 'check_ir_margin: FAIL' build/checks/ir_over.log
	! $(PYTHON) scripts/check_ir_margin.py --tile tests/cases/ir_tile_report.json \
	  --cluster tests/cases/ir_cluster_not_run.json > build/checks/ir_not_run.log 2>&1
	grep 'has no ir check' build/checks/ir_not_run.log
	$(MAKE) --no-print-directory test-cell-classes
	$(MAKE) --no-print-directory test-reg2reg
	$(MAKE) --no-print-directory test-handoff
	$(MAKE) --no-print-directory test-metal-gaps
	$(MAKE) --no-print-directory test-bench-depths
