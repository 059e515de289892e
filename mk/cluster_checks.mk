# cluster floorplan and scan rules, the scan chain definition, and the bad cases of the check
TILE_RESULTS ?= build/tile/results/asap7/tile/base
CLUSTER_RESULTS ?= build/cluster/results/asap7/cluster/base
CLUSTER_CHECK_ODB ?= $(CLUSTER_RESULTS)/3_place.odb
CLUSTER_CHECK_TILE_ODB ?= $(TILE_RESULTS)/6_final.odb
CLUSTER_CHECK_TILE_CHAINS ?= $(TILE_RESULTS)/scan_chains.txt
SCAN_CHAIN_DEF ?= doc/scan_chains.rst
CLUSTER_BAD = build/cluster_checks/bad
CLUSTER_CHECK = openroad -no_splash -no_init -threads 1 -exit scripts/check_cluster_floorplan.tcl

.PHONY: check-cluster-floorplan scan-chain-def test-cluster-checks

check-cluster-floorplan:
	CLUSTER_ODB=$(CLUSTER_CHECK_ODB) CLUSTER_CONFIG=flow/cluster/config.mk \
	  TILE_ODB=$(CLUSTER_CHECK_TILE_ODB) TILE_CHAINS=$(CLUSTER_CHECK_TILE_CHAINS) $(CLUSTER_CHECK)

scan-chain-def:
	CLUSTER_ODB=$(CLUSTER_CHECK_ODB) CLUSTER_CHAINS=$(CLUSTER_RESULTS)/scan_chains.txt \
	  TILE_CHAINS=$(CLUSTER_CHECK_TILE_CHAINS) SCAN_CHAIN_DEF=$(SCAN_CHAIN_DEF) \
	  openroad -no_splash -no_init -threads 1 -exit scripts/scan_chain_def.tcl

# every rule must fail on its bad case, and say where
CLUSTER_BAD_INPUTS = TILE_ODB=$(CLUSTER_CHECK_TILE_ODB) TILE_CHAINS=$(CLUSTER_CHECK_TILE_CHAINS) \
  CLUSTER_CONFIG=flow/cluster/config.mk
test-cluster-checks:
	rm -rf $(CLUSTER_BAD)
	mkdir -p $(CLUSTER_BAD)

	GOOD_ODB=$(CLUSTER_CHECK_ODB) BAD_ODB=$(CLUSTER_BAD)/floorplan.odb \
	  openroad -no_splash -no_init -threads 1 -exit tests/cases/cluster_bad_floorplan.tcl
	sed 's/^export MAX_ROUTING_LAYER.*/export MAX_ROUTING_LAYER = M8/' flow/cluster/config.mk > $(CLUSTER_BAD)/config.mk
	! $(CLUSTER_BAD_INPUTS) CLUSTER_ODB=$(CLUSTER_BAD)/floorplan.odb CLUSTER_CONFIG=$(CLUSTER_BAD)/config.mk \
	  $(CLUSTER_CHECK) > $(CLUSTER_BAD)/floorplan.log
	grep -F 'FAIL channel row 0 column 1 west is 14.000 um, over 12.0 um' $(CLUSTER_BAD)/floorplan.log
	grep -F 'FAIL g_tile\[6\].u_tile is in MX, not R0' $(CLUSTER_BAD)/floorplan.log
	grep -F 'FAIL macro g_bank\[2\].g_macro\[1\].u_sram/u_macro has its pins on the east side, not facing its bank logic on the west' $(CLUSTER_BAD)/floorplan.log
	grep -E '^FAIL halo_n register halo_n_tx_data\\\[5\\\]\S* \(halo_n_tx_data\[5\]\) at y 20.250 um is outside the north band$$' $(CLUSTER_BAD)/floorplan.log
	grep -E '^FAIL logic cell u_cfg/\S+ stands between the bands$$' $(CLUSTER_BAD)/floorplan.log
	grep -F 'FAIL port fab_rx_valid is not on the south edge' $(CLUSTER_BAD)/floorplan.log
	grep -F 'FAIL port halo_n_rx_data[0] is on M8, above M7' $(CLUSTER_BAD)/floorplan.log
	grep -F 'FAIL 1 signal nets are wired above M7, first halo_n_rx_data[1]' $(CLUSTER_BAD)/floorplan.log
	grep -F 'FAIL $(CLUSTER_BAD)/config.mk routes signals up to M8, not M7' $(CLUSTER_BAD)/floorplan.log
	grep -x 'check_cluster_floorplan: FAIL' $(CLUSTER_BAD)/floorplan.log

	GOOD_ODB=$(CLUSTER_CHECK_ODB) BAD_ODB=$(CLUSTER_BAD)/scan.odb \
	  openroad -no_splash -no_init -threads 1 -exit tests/cases/cluster_bad_scan.tcl
	! $(CLUSTER_BAD_INPUTS) CLUSTER_ODB=$(CLUSTER_BAD)/scan.odb $(CLUSTER_CHECK) > $(CLUSTER_BAD)/scan.log
	grep -E '^FAIL chain lengths [0-9]+ to [0-9]+ flops differ by 5\.[0-9]+%, over 2%$$' $(CLUSTER_BAD)/scan.log
	grep -F 'FAIL chain 6 hops from tile 1 to tile 3, which are not neighbours' $(CLUSTER_BAD)/scan.log
	grep -F 'FAIL chain 6 passes the tiles in the order 0 1 3 2 7 6 5 4, not 0 1 2 3 7 6 5 4' $(CLUSTER_BAD)/scan.log
	grep -F 'FAIL chain 2 passes u_test_mode_sync/first$$_DFF_PN0_, which must stay off the chains' $(CLUSTER_BAD)/scan.log
	grep -F 'FAIL chain 2 ends on the synchronizer first stage u_test_mode_sync/first$$_DFF_PN0_' $(CLUSTER_BAD)/scan.log
	grep -x 'check_cluster_floorplan: FAIL' $(CLUSTER_BAD)/scan.log

	GOOD_ODB=$(CLUSTER_CHECK_TILE_ODB) BAD_ODB=$(CLUSTER_BAD)/tile_lockup.odb \
	  openroad -no_splash -no_init -threads 1 -exit tests/cases/cluster_bad_lockup.tcl
	! $(CLUSTER_BAD_INPUTS) CLUSTER_ODB=$(CLUSTER_CHECK_ODB) TILE_ODB=$(CLUSTER_BAD)/tile_lockup.odb \
	  $(CLUSTER_CHECK) > $(CLUSTER_BAD)/lockup.log
	grep -F 'FAIL tile chain 3 has no DLLx1 lockup latch at scan_in[3]' $(CLUSTER_BAD)/lockup.log
	grep -x 'check_cluster_floorplan: FAIL' $(CLUSTER_BAD)/lockup.log
