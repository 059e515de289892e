# hand-off views of both levels for chip integration
HANDOFF_DIR ?= build/handoff
HANDOFF_CHECK = $(HANDOFF_DIR)/check
TILE_SIGNOFF ?= build/signoff/tile
CLUSTER_SIGNOFF ?= build/signoff/cluster
HANDOFF_TIMEOUT ?= 3600
PYTHON_EXE ?= python3

HANDOFF_CORNERS = slow typical fast
HANDOFF_LIBERTY_slow = WC
HANDOFF_LIBERTY_typical = TC
HANDOFF_LIBERTY_fast = BC
HANDOFF_SPEF_slow = SS
HANDOFF_SPEF_typical = TT
HANDOFF_SPEF_fast = FF

# final databases, views and sign-off folders of each level
final_of = $(if $(filter tile,$(1)),$(TILE_FINAL),$(CLUSTER_FINAL))
signoff_of = $(if $(filter tile,$(1)),$(TILE_SIGNOFF),$(CLUSTER_SIGNOFF))
handoff_sources = $(addprefix $(call final_of,$(1))/,6_final.odb 6_final.gds 6_final.v katla_$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),katla_$(1)_$(corner).lib)) \
  $(call signoff_of,$(1))/report.json \
  $(foreach corner,$(HANDOFF_CORNERS),$(call signoff_of,$(1))/parasitics/$(HANDOFF_SPEF_$(corner)).spef)

# platform views from the tile's flow configuration, and the SRAM, which has one typical view
handoff_platform = $(filter-out %:,$(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/tile/config.mk print-$(1)))
HANDOFF_SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
HANDOFF_SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# copy one view and note its source
handoff_copy = cp $(2) $(HANDOFF_DIR)/$(1)/$(3) && \
  printf '%s\t%s\t%s\n' $(1) $(3) $(abspath $(2)) >> $(HANDOFF_CHECK)/sources.tsv

# run one check, keep its log and exit code
handoff_step = ( timeout $(HANDOFF_TIMEOUT) $(2) ) > $(HANDOFF_CHECK)/$(1).log 2>&1; \
  echo $$? > $(HANDOFF_CHECK)/$(1).rc; echo "== $(1): exit $$(cat $(HANDOFF_CHECK)/$(1).rc)"

HANDOFF_STEPS = $(foreach level,tile cluster,$(foreach corner,$(HANDOFF_CORNERS),readback-$(level)-$(corner)) \
  gds-$(level)) scan-chains provenance
HANDOFF_SCAN_JSON ?= doc/scan_chains.json
HANDOFF_MANIFEST = $(PYTHON) scripts/handoff_manifest.py
HANDOFF_RUNS = --handoff $(HANDOFF_DIR) --tile-final $(TILE_FINAL) --tile-signoff $(TILE_SIGNOFF) \
  --cluster-final $(CLUSTER_FINAL) --cluster-signoff $(CLUSTER_SIGNOFF)

.PHONY: handoff handoff-views handoff-checks handoff-summary scan-chain-json test-handoff

handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_CHECK)
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-checks
	status=0; $(MAKE) --no-print-directory handoff-summary || status=1; \
	$(HANDOFF_MANIFEST) write $(HANDOFF_RUNS) || status=1; \
	exit $$status

# Every source is looked for before anything is copied, so that one run names all that is missing.
handoff-views:
	@missing=0; \
	for file in $(foreach level,tile cluster,$(call handoff_sources,$(level))) $(HANDOFF_SCAN_JSON) doc/scan_chains.rst; do \
	  if [ ! -s $$file ]; then echo "handoff: missing $$file"; missing=1; fi; \
	done; \
	for level in tile cluster; do \
	  $(HANDOFF_MANIFEST) modes signoff/$$level.toml > $(HANDOFF_CHECK)/modes_$$level.txt || missing=1; \
	  while read mode sdc; do \
	    if [ ! -s $$sdc ]; then echo "handoff: missing $$sdc"; missing=1; fi; \
	  done < $(HANDOFF_CHECK)/modes_$$level.txt; \
	done; \
	if [ $$missing != 0 ]; then echo "handoff: FAIL, views missing"; exit 1; fi
	mkdir -p $(HANDOFF_DIR)/tile $(HANDOFF_DIR)/cluster
	$(foreach level,tile cluster,\
	  $(call handoff_copy,$(level),$(call final_of,$(level))/6_final.gds,katla_$(level).gds) && \
	  $(call handoff_copy,$(level),$(call final_of,$(level))/katla_$(level).lef,katla_$(level).lef) && \
	  $(call handoff_copy,$(level),$(call final_of,$(level))/6_final.v,katla_$(level).v) && \
	  $(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_copy,$(level),$(call final_of,$(level))/katla_$(level)_$(corner).lib,katla_$(level)_$(corner).lib) && \
	    $(call handoff_copy,$(level),$(call signoff_of,$(level))/parasitics/$(HANDOFF_SPEF_$(corner)).spef,katla_$(level)_$(corner).spef) &&)) \
	  true

	# supply netlists
	$(foreach level,tile cluster,\
	  NETLIST_ODB=$(call final_of,$(level))/6_final.odb NETLIST_PG=$(HANDOFF_DIR)/$(level)/katla_$(level).pg.v \
	    openroad -no_splash -no_init -threads 1 -exit scripts/handoff_netlist.tcl && \
	  printf '%s\t%s\t%s\n' $(level) katla_$(level).pg.v $(abspath $(call final_of,$(level))/6_final.odb) \
	    >> $(HANDOFF_CHECK)/sources.tsv &&) \
	  true

	# constraints of every mode in the order that each level's sign-off configuration reads them
	for level in tile cluster; do \
	  while read mode sdc; do \
	    mkdir -p $(HANDOFF_DIR)/$$level/sdc/$$mode; \
	    cp $$sdc $(HANDOFF_DIR)/$$level/sdc/$$mode/ || exit 1; \
	    printf '%s\t%s\t%s\n' $$level sdc/$$mode/$$(basename $$sdc) $(CURDIR)/$$sdc >> $(HANDOFF_CHECK)/sources.tsv; \
	    echo $$mode $$mode/$$(basename $$sdc) >> $(HANDOFF_DIR)/$$level/sdc/modes.txt; \
	  done < $(HANDOFF_CHECK)/modes_$$level.txt; \
	done

	# scan chain definition
	$(call handoff_copy,cluster,$(HANDOFF_SCAN_JSON),scan_chains.json)
	$(call handoff_copy,cluster,doc/scan_chains.rst,scan_chains.rst)

handoff-checks: $(addprefix handoff-,$(HANDOFF_STEPS))

# One openroad session a level and corner. The typical corner reads the netlist with supplies,
# the slow and fast corners the plain one. The cluster reads the tile's hand-off views.
handoff-readback-%: level = $(word 1,$(subst -, ,$*))
handoff-readback-%: corner = $(word 2,$(subst -, ,$*))
handoff-readback-%: netlist = $(if $(filter typical,$(corner)),katla_$(level).pg.v,katla_$(level).v)
handoff-readback-%: views = $(if $(filter cluster,$(level)),tile/katla_tile) $(level)/katla_$(level)
handoff-readback-%:
	@$(call handoff_step,readback-$*,env \
	  READBACK_TOP=katla_$(level) READBACK_CORNER=$(corner) \
	  READBACK_PLATFORM_LEFS="$(call handoff_platform,TECH_LEF) $(call handoff_platform,SC_LEF) \
	    $(call handoff_platform,ADDITIONAL_LEFS) $(HANDOFF_SRAM_LEF)" \
	  READBACK_PLATFORM_LIBERTY="$(call handoff_platform,$(HANDOFF_LIBERTY_$(corner))_NLDM_LIB_FILES) $(HANDOFF_SRAM_LIB)" \
	  READBACK_LEFS="$(addprefix $(HANDOFF_DIR)/,$(addsuffix .lef,$(views)))" \
	  READBACK_LIBERTY="$(addprefix $(HANDOFF_DIR)/,$(addsuffix _$(corner).lib,$(views)))" \
	  READBACK_NETLIST=$(HANDOFF_DIR)/$(level)/$(netlist) \
	  READBACK_SPEF=$(HANDOFF_DIR)/$(level)/katla_$(level)_$(corner).spef \
	  openroad -no_splash -no_init -threads 1 -exit scripts/handoff_readback.tcl)
	@# A warning or an error while the hand-off views are read fails the step. The platform's SRAM
	@# Liberty has no supply pins, so the timer does not know the supply netlist's VDD and VSS on
	@# the macros, and only those warnings are let through.
	@awk '/^handoff_readback: views of/ { views = 1 } /STA-0201\] .*u_sram\/u_macro +port (VDD|VSS) not found/ { next } \
	  views && /^(\[WARNING|\[ERROR|Error)/ { print; found = 1 } END { exit found }' $(HANDOFF_CHECK)/readback-$*.log > $(HANDOFF_CHECK)/readback-$*.warnings || \
	  { echo "handoff_readback: FAIL warnings or errors while the views were read" >> $(HANDOFF_CHECK)/readback-$*.log; \
	    echo 1 > $(HANDOFF_CHECK)/readback-$*.rc; }
	@tail -n 2 $(HANDOFF_CHECK)/readback-$*.log

handoff-gds-%:
	@$(call handoff_step,gds-$*,$(PYTHON_EXE) scripts/handoff_gds.py --gds $(HANDOFF_DIR)/$*/katla_$*.gds \
	  --top katla_$* --lef $(HANDOFF_DIR)/$*/katla_$*.lef)
	@tail -n 1 $(HANDOFF_CHECK)/gds-$*.log

# the committed definition must be the one that the final database gives
handoff-scan-chains:
	@$(call handoff_step,scan-chains,$(MAKE) --no-print-directory scan-chain-json \
	  SCAN_CHAIN_JSON=$(HANDOFF_CHECK)/scan_chains.json SCAN_CHAIN_WORK=$(HANDOFF_CHECK) && \
	  cmp $(HANDOFF_CHECK)/scan_chains.json $(HANDOFF_SCAN_JSON) && \
	  echo "handoff: $(HANDOFF_SCAN_JSON) is the definition that $(SCAN_CHAIN_ODB) gives")
	@tail -n 1 $(HANDOFF_CHECK)/scan-chains.log

handoff-provenance:
	@$(call handoff_step,provenance,$(HANDOFF_MANIFEST) check $(HANDOFF_RUNS))
	@tail -n 1 $(HANDOFF_CHECK)/provenance.log

# A step without an exit code did not run, which fails like any other.
handoff-summary:
	@status=0; for step in $(HANDOFF_STEPS); do \
	  rc=$(HANDOFF_CHECK)/$$step.rc; \
	  if [ -f $$rc ] && [ "$$(cat $$rc)" = 0 ]; then echo "pass  $$step"; \
	  else echo "FAIL  $$step (see $(HANDOFF_CHECK)/$$step.log)"; status=1; fi; \
	done > $(HANDOFF_DIR)/check.log; \
	cat $(HANDOFF_DIR)/check.log; \
	if [ $$status = 0 ]; then echo "handoff: PASS" | tee -a $(HANDOFF_DIR)/check.log; \
	else echo "handoff: FAIL" | tee -a $(HANDOFF_DIR)/check.log; exit 1; fi

# scan chain definition for pattern tools, from the trace that writes doc/scan_chains.rst
SCAN_CHAIN_JSON ?= doc/scan_chains.json
SCAN_CHAIN_ODB ?= $(CLUSTER_FINAL)/6_final.odb
SCAN_CHAIN_WORK ?= $(HANDOFF_DIR)/scan_chains
scan-chain-json:
	mkdir -p $(SCAN_CHAIN_WORK)
	CLUSTER_ODB=$(SCAN_CHAIN_ODB) CLUSTER_CHAINS=$(CLUSTER_RESULTS)/scan_chains.txt \
	  TILE_CHAINS=$(CLUSTER_CHECK_TILE_CHAINS) SCAN_CHAIN_DEF=$(SCAN_CHAIN_WORK)/scan_chains.rst \
	  SCAN_CHAIN_JSON=$(SCAN_CHAIN_WORK)/scan_chains.json \
	  openroad -no_splash -no_init -threads 1 -exit scripts/scan_chain_json.tcl
	diff -q $(SCAN_CHAIN_WORK)/scan_chains.rst doc/scan_chains.rst
	@if [ $(SCAN_CHAIN_WORK)/scan_chains.json != $(SCAN_CHAIN_JSON) ]; then \
	  cp $(SCAN_CHAIN_WORK)/scan_chains.json $(SCAN_CHAIN_JSON); fi

# Every check must fail on its bad case: the read-back on a truncated LEF, a truncated Liberty and
# a renamed port, each read with the tile's other views; the layout and source checks on the
# cluster's GDS in the tile's place; the scan chain check on an edited definition; and the target
# on a view that is missing.
HANDOFF_BAD ?= build/checks/handoff
HANDOFF_BAD_VIEWS = $(HANDOFF_BAD)/views
HANDOFF_BAD_LOG = $(HANDOFF_BAD_VIEWS)/check/readback-tile-slow.log
test-handoff:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD_VIEWS)/check $(HANDOFF_BAD_VIEWS)/tile $(HANDOFF_BAD)/final
	ln -s $(abspath $(TILE_FINAL))/6_final.v $(HANDOFF_BAD_VIEWS)/tile/katla_tile.v
	ln -s $(abspath $(TILE_SIGNOFF))/parasitics/SS.spef $(HANDOFF_BAD_VIEWS)/tile/katla_tile_slow.spef

	sed -f tests/cases/handoff_truncated_lef.sed $(TILE_FINAL)/katla_tile.lef > $(HANDOFF_BAD_VIEWS)/tile/katla_tile.lef
	ln -s $(abspath $(TILE_FINAL))/katla_tile_slow.lib $(HANDOFF_BAD_VIEWS)/tile/katla_tile_slow.lib
	$(MAKE) --no-print-directory handoff-readback-tile-slow HANDOFF_DIR=$(HANDOFF_BAD_VIEWS)
	grep -qx 1 $(HANDOFF_BAD_VIEWS)/check/readback-tile-slow.rc
	grep -m1 'ERROR ODB-0292.*katla_tile.lef is discarded' $(HANDOFF_BAD_LOG)
	grep -x 'handoff_readback: FAIL no LEF macro katla_tile' $(HANDOFF_BAD_LOG)
	grep -x 'handoff_readback: katla_tile slow: FAIL' $(HANDOFF_BAD_LOG)
	mv $(HANDOFF_BAD_LOG) $(HANDOFF_BAD)/truncated_lef.log

	rm $(HANDOFF_BAD_VIEWS)/tile/katla_tile.lef $(HANDOFF_BAD_VIEWS)/tile/katla_tile_slow.lib
	ln -s $(abspath $(TILE_FINAL))/katla_tile.lef $(HANDOFF_BAD_VIEWS)/tile/katla_tile.lef
	sed -f tests/cases/handoff_truncated_liberty.sed $(TILE_FINAL)/katla_tile_slow.lib \
	  > $(HANDOFF_BAD_VIEWS)/tile/katla_tile_slow.lib
	$(MAKE) --no-print-directory handoff-readback-tile-slow HANDOFF_DIR=$(HANDOFF_BAD_VIEWS)
	grep -qx 1 $(HANDOFF_BAD_VIEWS)/check/readback-tile-slow.rc
	grep -m1 'ERROR STA-0164.*katla_tile_slow.lib line [0-9]*, syntax error' $(HANDOFF_BAD_LOG)
	grep -x 'handoff_readback: FAIL no Liberty cell katla_tile' $(HANDOFF_BAD_LOG)
	grep -x 'handoff_readback: katla_tile slow: FAIL' $(HANDOFF_BAD_LOG)
	mv $(HANDOFF_BAD_LOG) $(HANDOFF_BAD)/truncated_liberty.log

	rm $(HANDOFF_BAD_VIEWS)/tile/katla_tile_slow.lib $(HANDOFF_BAD_VIEWS)/tile/katla_tile.v
	ln -s $(abspath $(TILE_FINAL))/katla_tile_slow.lib $(HANDOFF_BAD_VIEWS)/tile/katla_tile_slow.lib
	sed -f tests/cases/handoff_renamed_port.sed $(TILE_FINAL)/6_final.v > $(HANDOFF_BAD_VIEWS)/tile/katla_tile.v
	$(MAKE) --no-print-directory handoff-readback-tile-slow HANDOFF_DIR=$(HANDOFF_BAD_VIEWS)
	grep -qx 1 $(HANDOFF_BAD_VIEWS)/check/readback-tile-slow.rc
	grep -x 'handoff_readback: FAIL LEF has 248 signal pins and the netlist 248 ports, or other names' $(HANDOFF_BAD_LOG)
	grep -x 'handoff_readback: katla_tile slow: FAIL' $(HANDOFF_BAD_LOG)
	mv $(HANDOFF_BAD_LOG) $(HANDOFF_BAD)/renamed_port.log

	mkdir -p $(HANDOFF_BAD)/swapped/check $(HANDOFF_BAD)/swapped/final
	for file in $(abspath $(TILE_FINAL))/*; do ln -s $$file $(HANDOFF_BAD)/swapped/final/; done
	for name in $$(cat tests/cases/handoff_swapped_view.txt); do \
	  ln -sf $(abspath $(CLUSTER_FINAL))/$$name $(HANDOFF_BAD)/swapped/final/$$name; done
	touch $(HANDOFF_BAD)/swapped/check/sources.tsv
	! $(PYTHON_EXE) scripts/handoff_gds.py --gds $(HANDOFF_BAD)/swapped/final/6_final.gds --top katla_tile \
	  --lef $(TILE_FINAL)/katla_tile.lef > $(HANDOFF_BAD)/swapped_gds.log
	grep -x 'handoff_gds: FAIL top cells are katla_cluster, not katla_tile alone' $(HANDOFF_BAD)/swapped_gds.log
	! $(HANDOFF_MANIFEST) check --handoff $(HANDOFF_BAD)/swapped --tile-final $(HANDOFF_BAD)/swapped/final \
	  --tile-signoff $(TILE_SIGNOFF) --cluster-final $(CLUSTER_FINAL) --cluster-signoff $(CLUSTER_SIGNOFF) \
	  > $(HANDOFF_BAD)/swapped_provenance.log
	grep -E '^handoff_manifest: FAIL \S+/swapped/final/6_final.gds is not the file that sign-off \S+ \(tile, SIGNOFF \w+\) read$$' \
	  $(HANDOFF_BAD)/swapped_provenance.log

	mkdir -p $(HANDOFF_BAD)/scan/check
	sed -f tests/cases/handoff_scan_chains_edited.sed $(HANDOFF_SCAN_JSON) > $(HANDOFF_BAD)/scan_chains.json
	! cmp -s $(HANDOFF_SCAN_JSON) $(HANDOFF_BAD)/scan_chains.json
	$(MAKE) --no-print-directory handoff-scan-chains HANDOFF_DIR=$(HANDOFF_BAD)/scan \
	  HANDOFF_SCAN_JSON=$(HANDOFF_BAD)/scan_chains.json
	grep -qx 1 $(HANDOFF_BAD)/scan/check/scan-chains.rc
	grep -E 'scan_chains.json .*differ' $(HANDOFF_BAD)/scan/check/scan-chains.log

	for file in $(abspath $(TILE_FINAL))/*; do ln -s $$file $(HANDOFF_BAD)/final/; done
	rm $(HANDOFF_BAD)/final/$$(cat tests/cases/handoff_missing_view.txt)
	! $(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_BAD)/missing TILE_FINAL=$(HANDOFF_BAD)/final \
	  > $(HANDOFF_BAD)/missing.log 2>&1
	grep -x "handoff: missing $(HANDOFF_BAD)/final/$$(cat tests/cases/handoff_missing_view.txt)" $(HANDOFF_BAD)/missing.log
	grep -x 'handoff: FAIL, views missing' $(HANDOFF_BAD)/missing.log
	! test -e $(HANDOFF_BAD)/missing/tile
