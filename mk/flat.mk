# flat timing of the cluster with the tile's netlist in all eight copies, from each level's
# sign-off layout and parasitics
FLAT_TILE ?= build/signoff/tile
FLAT_CLUSTER ?= build/signoff/cluster
FLAT_WORK ?= build/flat
FLAT_MODES ?= func shift capture bist
FLAT_RUN = sta -no_splash -threads 1 -exit scripts/flat_timing.tcl
flat_liberty = $(filter-out %:,$(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/tile/config.mk print-$(1)_NLDM_LIB_FILES))

.PHONY: check-flat-timing test-flat-timing

# one session for each mode and corner, FLAT_JOBS of them side by side (one thread each); each
# session's exit code goes beside its log, and the results are read in a fixed order
FLAT_JOBS ?= 4
check-flat-timing:
	rm -rf $(FLAT_WORK)/reports $(FLAT_WORK)/logs
	mkdir -p $(FLAT_WORK)/logs
	@export FLAT_LIBERTY_slow="$(call flat_liberty,WC)" FLAT_LIBERTY_fast="$(call flat_liberty,BC)" \
	  FLAT_TILE=$(FLAT_TILE) FLAT_CLUSTER=$(FLAT_CLUSTER) FLAT_WORK=$(FLAT_WORK); \
	for mode in $(FLAT_MODES); do for corner in slow fast; do echo "$$mode $$corner"; done; done | \
	  xargs -P $(FLAT_JOBS) -L 1 bash -c 'mode=$$0; corner=$$1; liberty=FLAT_LIBERTY_$$corner; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBERTY="$${!liberty}" \
	      FLAT_REPORTS=$$FLAT_WORK/reports/$$mode/$$corner \
	      $(FLAT_RUN) > $$FLAT_WORK/logs/$$mode.$$corner.log 2>&1; \
	    echo $$? > $$FLAT_WORK/logs/$$mode.$$corner.rc' || true; \
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in slow fast; do \
	    log=$(FLAT_WORK)/logs/$$mode.$$corner.log; \
	    grep -qx 0 $(FLAT_WORK)/logs/$$mode.$$corner.rc 2>/dev/null || status=1; \
	    grep '^flat_timing ' $$log || echo "flat_timing $$mode $$corner: no result, see $$log"; \
	  done; \
	done; \
	if [ $$status = 0 ]; then echo "flat_timing: PASS"; else echo "flat_timing: FAIL"; exit 1; fi

# the check must fail on a tile netlist with a cell that no library holds, and name it; and in
# capture with scan_en left free it must refuse to set the scan hops false
FLAT_BAD = $(FLAT_WORK)/bad
test-flat-timing:
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)/tile/layout
	sed -f tests/cases/flat_timing_unlinked.sed $(FLAT_TILE)/layout/final.v > $(FLAT_BAD)/tile/layout/final.v
	ln -s $(abspath $(FLAT_TILE))/parasitics $(FLAT_BAD)/tile/parasitics
	FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBERTY="$(call flat_liberty,WC)" \
	  FLAT_TILE=$(FLAT_BAD)/tile FLAT_CLUSTER=$(FLAT_CLUSTER) FLAT_REPORTS=$(FLAT_BAD)/reports \
	  $(FLAT_RUN) > $(FLAT_BAD)/unlinked.log 2>&1 || true
	grep -m1 'module DLLx1_ASAP7_75t_missing not found for instance' $(FLAT_BAD)/unlinked.log
	grep -m1 'flat_timing func slow: katla_cluster does not link' $(FLAT_BAD)/unlinked.log
	grep -m1 'flat_timing func slow: FAIL' $(FLAT_BAD)/unlinked.log
	sed -f tests/cases/flat_capture_scan_en_free.sed constraints/cluster/capture.sdc > $(FLAT_BAD)/capture.sdc
	! cmp -s constraints/cluster/capture.sdc $(FLAT_BAD)/capture.sdc
	FLAT_MODE=capture FLAT_CORNER=slow FLAT_LIBERTY="$(call flat_liberty,WC)" FLAT_SDC=$(FLAT_BAD)/capture.sdc \
	  FLAT_TILE=$(FLAT_TILE) FLAT_CLUSTER=$(FLAT_CLUSTER) FLAT_REPORTS=$(FLAT_BAD)/reports_capture \
	  $(FLAT_RUN) > $(FLAT_BAD)/scan_en_free.log 2>&1 || true
	grep -m1 'flat_timing capture slow: scan hop in capture: .* and its SE is not held at 0' $(FLAT_BAD)/scan_en_free.log
	grep -m1 'flat_timing capture slow: FAIL' $(FLAT_BAD)/scan_en_free.log
