# the final netlists are those of the eco variants, which the timing ECO writes at both levels
BIST_DIR ?= build/bist
BIST_NETLIST ?= build/cluster/results/asap7/cluster/eco/6_final.v
BIST_TILE_NETLIST ?= build/tile/results/asap7/tile/eco/6_final.v

# with BIST_ODB set, the cluster netlist is written from that database instead,
# for example the placed one before the cluster is routed
BIST_ODB ?=
ifneq ($(BIST_ODB),)
BIST_NETLIST = $(BIST_DIR)/database/katla_cluster.v
endif

# one bit stuck in word 90 of macro 12 (tile 6, bank 0), which March C- reads
# wrong first at address 90
BIST_FAULT = +sram_stuck_inst=g_bank[6].g_macro[0] +sram_stuck_bit=50 +sram_stuck_value=0 \
  +sram_stuck_address=90
BIST_FAULT_MACRO = 12
BIST_FAULT_ADDRESS = 90

.PHONY: bist-netlist check-bist test-bist

bist-netlist:
ifneq ($(BIST_ODB),)
	mkdir -p $(dir $(BIST_NETLIST))
	SCAN_ODB=$(BIST_ODB) SCAN_NETLIST=$(BIST_NETLIST) \
	  openroad -no_splash -no_init -threads 1 -exit scripts/sim_scan_netlist.tcl
endif

# memory BIST on the netlist, clean and with the stuck bit, both runs at once
check-bist: bist-netlist
	BIST_DIR=$(BIST_DIR)/check scripts/sim_bist_netlist.sh $(BIST_NETLIST) $(BIST_TILE_NETLIST) \
	  clean "fault:$(BIST_FAULT) +expect_macro=$(BIST_FAULT_MACRO) +expect_address=$(BIST_FAULT_ADDRESS)"

# the check must fail when the expectation is wrong: the right macro at a wrong
# address, and a clean result although the bit is stuck
BIST_BAD = $(BIST_DIR)/bad
test-bist: bist-netlist
	mkdir -p $(BIST_DIR)
	! BIST_DIR=$(BIST_BAD) scripts/sim_bist_netlist.sh $(BIST_NETLIST) $(BIST_TILE_NETLIST) \
	  "address:$(BIST_FAULT) +expect_macro=$(BIST_FAULT_MACRO) +expect_address=1" \
	  "pass:$(BIST_FAULT)" > $(BIST_DIR)/bad.log
	grep -E '^ +12 +6 +0 +fail at 90 +fail at 1 +FAIL$$' $(BIST_BAD)/address.log
	grep -E '^ +12 +6 +0 +fail at 90 +pass +FAIL$$' $(BIST_BAD)/pass.log
	grep '^bist_netlist: FAIL$$' $(BIST_BAD)/address.log
	grep '^bist_netlist: FAIL$$' $(BIST_BAD)/pass.log
