PYTHON ?= python3
SIM_CHECKS = build/checks
TILE_RESULTS ?= build/tile/results/asap7/tile/base
CLUSTER_RESULTS ?= build/cluster/results/asap7/cluster/base
TILE_SYNTH_NETLIST ?= $(TILE_RESULTS)/1_2_yosys.v
CLUSTER_SYNTH_NETLIST ?= $(CLUSTER_RESULTS)/1_2_yosys.v

.PHONY: check-reset check-reset-tile check-reset-cluster check-scan test-sim-checks

check-reset: check-reset-tile check-reset-cluster

check-reset-tile:
	scripts/sim_reset_4state.sh tile rtl
	scripts/sim_reset_4state.sh tile netlist $(TILE_SYNTH_NETLIST)

# the cluster netlist holds the tile as a black box, so the tile's netlist goes with it
check-reset-cluster:
	scripts/sim_reset_4state.sh cluster rtl
	scripts/sim_reset_4state.sh cluster netlist $(CLUSTER_SYNTH_NETLIST) $(TILE_SYNTH_NETLIST)

# scan shift, on a netlist written from SCAN_ODB unless SCAN_ODB is empty
SCAN_LEVEL ?= tile
SCAN_RESULTS = build/$(SCAN_LEVEL)/results/asap7/$(SCAN_LEVEL)/base
SCAN_ODB ?= $(SCAN_RESULTS)/3_place.odb
SCAN_NETLIST ?= $(SIM_CHECKS)/scan/$(SCAN_LEVEL)/katla_$(SCAN_LEVEL).v
SCAN_CHAINS ?= $(SCAN_RESULTS)/scan_chains.txt

# at the cluster the tiles come from the tile's final database, with the project's SRAM model
SCAN_TILE_ODB ?= $(TILE_RESULTS)/6_final.odb
SCAN_TILE_NETLIST = $(SIM_CHECKS)/scan/cluster/katla_tile.v
SCAN_EXTRA_tile =
# the tiles' scan_out gates take test_mode, which the cluster's test-mode synchronizer gives them;
# sign-off's shift mode holds it on by case analysis, and so does the bench
SCAN_EXTRA_cluster = --tile-chains $(TILE_RESULTS)/scan_chains.txt \
  --extra $(SCAN_TILE_NETLIST) tb/fakeram_256x64.sv --hold-register u_test_mode_sync/q=1

check-scan:
ifeq ($(SCAN_LEVEL),cluster)
	mkdir -p $(dir $(SCAN_TILE_NETLIST))
	SCAN_ODB=$(SCAN_TILE_ODB) SCAN_NETLIST=$(SCAN_TILE_NETLIST) \
	  openroad -no_splash -no_init -threads 1 -exit scripts/sim_scan_netlist.tcl
endif
	$(PYTHON) scripts/sim_scan_shift.py --top katla_$(SCAN_LEVEL) $(if $(SCAN_ODB),--odb $(SCAN_ODB)) \
	  --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SIM_CHECKS)/scan/$(SCAN_LEVEL) \
	  $(SCAN_EXTRA_$(SCAN_LEVEL))

# each check must fail on its bad case, and say where
SIM_BAD = $(SIM_CHECKS)/bad
test-sim-checks:
	rm -rf $(SIM_BAD)
	mkdir -p $(SIM_BAD)
	cp -r rtl $(SIM_BAD)/rtl
	patch -d $(SIM_BAD) -p1 < tests/cases/sim_reset_edge_gate.patch
	CHECKS_DIR=$(SIM_BAD) scripts/sim_reset_4state.sh tile rtl $(SIM_BAD)/rtl > $(SIM_BAD)/reset.log || true
	grep 'RESET4 unknown stat_halo_n_ready' $(SIM_BAD)/reset.log
	grep 'RESET4 FAIL tile' $(SIM_BAD)/reset.log
	GOOD_ODB=$(TILE_RESULTS)/3_place.odb BAD_ODB=$(SIM_BAD)/scan_skipped_flop.odb \
	  openroad -no_splash -no_init -threads 1 -exit tests/cases/sim_scan_skipped_flop.tcl
	$(PYTHON) scripts/sim_scan_shift.py --top katla_tile --odb $(SIM_BAD)/scan_skipped_flop.odb \
	  --netlist $(SIM_BAD)/scan/katla_tile.v --chains $(TILE_RESULTS)/scan_chains.txt \
	  --work $(SIM_BAD)/scan > $(SIM_BAD)/scan.log || true
	grep -E '^ +5 .*FAIL$$' $(SIM_BAD)/scan.log
	grep 'SCAN FAIL katla_tile: 1 of 12 chains wrong' $(SIM_BAD)/scan.log
