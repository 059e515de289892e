# Full sign-off: both levels rebuilt to GDS with their ECO stage and views, the signoff command
# at each level, and the project's own checks on the final databases and netlists. Every step
# runs even when an earlier one fails; its exit code and log go to $(SIGNOFF_STATUS), and the
# summary at the end fails when any step did.

SIGNOFF_STATUS = build/signoff-status
TILE_FINAL = build/tile/results/asap7/tile/eco
CLUSTER_FINAL = build/cluster/results/asap7/cluster/eco5

# run one step, keep its log and exit code, show its last lines
step = mkdir -p $(SIGNOFF_STATUS); \
  ( $(2) ) > $(SIGNOFF_STATUS)/$(1).log 2>&1; \
  echo $$? > $(SIGNOFF_STATUS)/$(1).rc; \
  echo "== $(1): exit $$(cat $(SIGNOFF_STATUS)/$(1).rc)"; tail -n 4 $(SIGNOFF_STATUS)/$(1).log

.PHONY: signoff signoff-build signoff-run signoff-checks signoff-summary test-own-checks

signoff: signoff-build
	$(MAKE) --no-print-directory -k signoff-run signoff-checks; \
	$(MAKE) --no-print-directory signoff-summary

# both levels to their views; the tile's views are the cluster's macro
signoff-build:
	rm -rf $(SIGNOFF_STATUS)
	$(call step,tile-flow,$(TILE) views)
	$(call step,cluster-flow,$(CLUSTER) views)

signoff-run:
	$(call step,signoff-tile,signoff run signoff/tile.toml -j 8)
	$(call step,signoff-cluster,signoff run signoff/cluster.toml -j 8)

signoff-checks:
	$(call step,tile-floorplan,TILE_ODB=$(TILE_FINAL)/6_final.odb TILE_CONFIG=flow/tile/config.mk \
	  openroad -no_splash -no_init -threads 1 -exit scripts/check_floorplan.tcl)
	$(call step,cluster-floorplan,$(MAKE) --no-print-directory check-cluster-floorplan \
	  CLUSTER_CHECK_ODB=$(CLUSTER_FINAL)/6_final.odb CLUSTER_CHECK_TILE_ODB=$(TILE_FINAL)/6_final.odb)
	$(call step,scan-chain-definition,$(MAKE) --no-print-directory scan-chain-def \
	  CLUSTER_CHECK_ODB=$(CLUSTER_FINAL)/6_final.odb SCAN_CHAIN_DEF=$(SIGNOFF_STATUS)/scan_chains.rst \
	  && diff -q $(SIGNOFF_STATUS)/scan_chains.rst doc/scan_chains.rst)
	$(call step,tile-slvt,TILE_ODB=$(TILE_FINAL)/6_final.odb \
	  openroad -no_splash -no_init -threads 1 -exit scripts/check_slvt.tcl)
	$(call step,cluster-slvt,TILE_ODB=$(CLUSTER_FINAL)/6_final.odb \
	  openroad -no_splash -no_init -threads 1 -exit scripts/check_slvt.tcl)
	$(call step,tile-port-clocks,$(TILE) check-clocks)
	$(call step,cluster-port-clocks,$(CLUSTER) check-clocks)
	$(call step,tile-scan-shift,$(MAKE) --no-print-directory check-scan SCAN_LEVEL=tile \
	  SCAN_ODB=$(TILE_FINAL)/6_final.odb SCAN_CHAINS=build/tile/results/asap7/tile/base/scan_chains.txt)
	$(call step,cluster-scan-shift,$(MAKE) --no-print-directory check-scan SCAN_LEVEL=cluster \
	  SCAN_ODB=$(CLUSTER_FINAL)/6_final.odb SCAN_TILE_ODB=$(TILE_FINAL)/6_final.odb \
	  SCAN_CHAINS=build/cluster/results/asap7/cluster/base/scan_chains.txt)
	$(call step,tile-reset-4state,scripts/sim_reset_4state.sh tile netlist $(TILE_FINAL)/6_final.v)
	$(call step,cluster-reset-4state,scripts/sim_reset_4state.sh cluster netlist \
	  $(CLUSTER_FINAL)/6_final.v $(TILE_FINAL)/6_final.v)
	$(call step,bist-netlist,$(MAKE) --no-print-directory check-bist)
	$(call step,flat-timing,$(MAKE) --no-print-directory check-flat-timing)
	$(call step,ir-margin,$(PYTHON) scripts/check_ir_margin.py)
	$(call step,bad-inputs,$(MAKE) --no-print-directory test-own-checks)

signoff-summary:
	@status=0; for rc in $(SIGNOFF_STATUS)/*.rc; do \
	  code=$$(cat $$rc); name=$$(basename $$rc .rc); \
	  if [ "$$code" = 0 ]; then echo "pass  $$name"; else echo "FAIL  $$name (exit $$code)"; status=1; fi; \
	done; \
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
