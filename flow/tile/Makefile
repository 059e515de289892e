# Run from the repository root: make -f flow/tile/Makefile place

FLOW_HOME ?= /opt/orfs/flow
WORK = build/tile
RESULTS = $(WORK)/results/asap7/tile/base
REPORTS = $(WORK)/reports/asap7/tile/base

# The platform overwrites DONT_USE_CELLS, so the list is given on the command line. DFFHQx4 is
# barred because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TILE_SDC = constraints/tile/flow.sdc

# eight threads alone; five beside a cluster route
NUM_CORES ?= 8

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/tile/config.mk \
  WORK_HOME=$(WORK) \
  FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place gpl placed-db cts route final eco views abstract check check-slvt check-clocks \
  test-checks image

synth:
	$(ORFS) synth

# The die that the cluster's floorplan was built on (tile-route-2), held from RTL freeze on;
# TILE_DIE= lets the netlist size it again.
TILE_DIE ?= 97.038 69.930

$(WORK)/core_area.mk: $(RESULTS)/1_synth.odb flow/tile/core_area.tcl
	TILE_DIE="$(TILE_DIE)" SYNTH_ODB=$(RESULTS)/1_synth.odb CORE_AREA_FILE=$@ \
	  openroad -no_splash -no_init -threads 1 -exit flow/tile/core_area.tcl

$(RESULTS)/1_synth.odb:
	$(ORFS) synth

floorplan: $(WORK)/core_area.mk
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# through global placement, for continuous integration
gpl: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

placed-db:
	@if [ -f $(RESULTS)/3_place.odb ]; then echo $(RESULTS)/3_place.odb; \
	  else echo $(RESULTS)/3_3_place_gp.odb; fi

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# timing ECO on the routed database, with the dropped clock pins joined, as the eco variant;
# the flow's run target pipes its log through tee, so the result file is the test of success.
# It repairs what the routed database misses: hold under the 6 ps that flat timing loses inside
# the tile, and pins within 5% of a slew or capacitance limit. The flow's own margins (12 ps,
# 10%) are for the estimates before routing.
ECO_HOLD_MARGIN ?= 6
ECO_ELECTRICAL_MARGIN ?= 5
ECO = $(WORK)/results/asap7/tile/eco
eco: final
	rm -f $(ECO)/6_1_fill.odb
	mkdir -p $(ECO) $(WORK)/reports/asap7/tile/eco $(WORK)/logs/asap7/tile/eco
	ECO_SDC=$(TILE_SDC) ECO_PRE_TCL=flow/tile/eco_setup.tcl ECO_RESULTS=$(ECO) \
	  ECO_DRC_REPORT=$(WORK)/reports/asap7/tile/base/5_route_drc.rpt \
	  ECO_REPORTS=$(WORK)/reports/asap7/tile/eco \
	  $(ORFS) run RUN_SCRIPT=scripts/eco_routed.tcl RUN_LOG_NAME_STEM=6_eco \
	  HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) SLEW_MARGIN=$(ECO_ELECTRICAL_MARGIN) CAP_MARGIN=$(ECO_ELECTRICAL_MARGIN)
	test -f $(ECO)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# hand-off views for the cluster, one openroad session a corner
corner_libs = $(filter-out %:,$(shell $(ORFS) print-$(1)_NLDM_LIB_FILES))
LIBERTY_slow = WC
LIBERTY_typical = TC
LIBERTY_fast = BC
CORNERS = slow typical fast
# views of the database after the ECO, which is the tile that the cluster places;
# FINAL=$(RESULTS) writes them for the routed database before it
FINAL ?= $(ECO)
VIEWS = $(FINAL)/katla_tile.lef $(foreach corner,$(CORNERS),$(FINAL)/katla_tile_$(corner).lib)

# The views follow the final database's file, so that a second make signoff after a stop
# keeps a finished tile (the phony eco target reruns the ECO stage and rewrites every view,
# and the cluster's flow, whose stages depend on the tile's Liberty, then starts again).
views: $(FINAL)/6_final.odb
	$(MAKE) --no-print-directory -f flow/tile/Makefile $(VIEWS) $(FINAL)/katla_tile_insertion.tcl

$(ECO)/6_final.odb:
	$(MAKE) --no-print-directory -f flow/tile/Makefile eco

$(RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory -f flow/tile/Makefile final

# mean clock insertion at the port registers at each corner, in func, for the cluster's balance
$(FINAL)/katla_tile_insertion.tcl: $(VIEWS) scripts/check_port_clocks.tcl
	rm -f $@.tmp
	$(foreach corner,$(CORNERS),CHECK_ODB=$(FINAL)/6_final.odb CHECK_CORNER=$(corner) CHECK_MODE=func \
	  CHECK_LIBERTY="$(call corner_libs,$(LIBERTY_$(corner)))" CHECK_SPEF=$(FINAL)/katla_tile_$(corner).spef \
	  $(CHECK_CLOCKS) > $(FINAL)/insertion_$(corner).log 2>&1 || true; \
	  mean=$$(sed -n 's/^port registers $(corner) func: .*, mean \([0-9.]*\) ps, .*/\1/p' $(FINAL)/insertion_$(corner).log); \
	  test -n "$$mean" || { echo "no insertion at $(corner), see $(FINAL)/insertion_$(corner).log"; exit 1; }; \
	  echo "set ::tile_insertion($(corner)) $$mean" >> $@.tmp;)
	mv $@.tmp $@

# Slew limit (ps) that the view puts on each data input. The view's constraints hold for a sharp
# edge; at 120 ps the first cell behind a pin is up to about 25 ps slower than the view says
# (0.24 ps for each ps of input slew, read on the tile's reset input in make-signoff-3: flat timing
# against the views). The level above repairs to the limit, sign-off judges it, and the flat
# timing check reads what remains.
VIEW_INPUT_MAX_TRANSITION ?= 120
$(FINAL)/katla_tile_%.lib: $(FINAL)/6_final.odb scripts/views.tcl constraints/tile/views.sdc
	VIEW_RESULTS=$(FINAL) VIEW_NAME=katla_tile VIEW_CORNER=$* VIEW_INPUT_MAX_TRANSITION=$(VIEW_INPUT_MAX_TRANSITION) VIEW_SDC=constraints/tile/views.sdc \
	  VIEW_LIBERTY="$(call corner_libs,$(LIBERTY_$*))" \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  openroad -no_splash -no_init -threads 1 -exit scripts/views.tcl

$(FINAL)/katla_tile.lef: $(FINAL)/6_final.odb scripts/abstract.tcl
	VIEW_RESULTS=$(FINAL) VIEW_NAME=katla_tile openroad -no_splash -no_init -threads 1 -exit scripts/abstract.tcl

abstract: views

# one stage again, without its dependencies (do-floorplan, do-place, do-cts and so on)
do-%:
	$(ORFS) do-$*

CHECK_FLOORPLAN = openroad -no_splash -no_init -threads 1 -exit scripts/check_floorplan.tcl
CHECK_SLVT = openroad -no_splash -no_init -threads 1 -exit scripts/check_slvt.tcl
CHECK_CLOCKS = openroad -no_splash -no_init -threads 1 -exit scripts/check_port_clocks.tcl

check:
	TILE_ODB=$(RESULTS)/3_place.odb TILE_CONFIG=flow/tile/config.mk $(CHECK_FLOORPLAN)

check-slvt:
	TILE_ODB=$(FINAL)/6_final.odb $(CHECK_SLVT)

# port registers at every corner and mode, on the parasitics of the views
check-clocks: $(VIEWS)
	status=0; \
	$(foreach corner,$(CORNERS),for mode in func shift capture; do \
	  CHECK_ODB=$(FINAL)/6_final.odb CHECK_CORNER=$(corner) CHECK_MODE=$$mode \
	  CHECK_LIBERTY="$(call corner_libs,$(LIBERTY_$(corner)))" CHECK_SPEF=$(FINAL)/katla_tile_$(corner).spef $(CHECK_CLOCKS) || status=1; done;) \
	exit $$status

# each check must fail on its bad case, and say so
BAD = $(WORK)/bad
test-checks:
	mkdir -p $(BAD)
	GOOD_ODB=$(RESULTS)/3_place.odb BAD_ODB=$(BAD)/floorplan.odb \
	  openroad -no_splash -no_init -threads 1 -exit tests/cases/tile_bad_floorplan.tcl
	TILE_ODB=$(BAD)/floorplan.odb $(CHECK_FLOORPLAN) > $(BAD)/floorplan.log || true
	grep 'halo_n_rx_valid is on M4' $(BAD)/floorplan.log
	grep 'out_valid is not on the east edge' $(BAD)/floorplan.log
	grep 'chain 3 breaks' $(BAD)/floorplan.log
	TILE_ODB=$(RESULTS)/3_place.odb TILE_CONFIG=tests/cases/tile_routing_above_m6.mk \
	  $(CHECK_FLOORPLAN) > $(BAD)/routing.log || true
	grep 'above M6' $(BAD)/routing.log
	GOOD_ODB=$(RESULTS)/3_place.odb BAD_ODB=$(BAD)/supply.odb \
	  openroad -no_splash -no_init -threads 1 -exit tests/cases/tile_unconnected_supply.tcl
	TILE_ODB=$(BAD)/supply.odb $(CHECK_FLOORPLAN) > $(BAD)/supply.log || true
	grep 'supply pins are not on a supply net' $(BAD)/supply.log
	GOOD_ODB=$(FINAL)/6_final.odb BAD_ODB=$(BAD)/slvt.odb \
	  openroad -no_splash -no_init -threads 1 -exit tests/cases/tile_slvt_heavy.tcl
	TILE_ODB=$(BAD)/slvt.odb $(CHECK_SLVT) > $(BAD)/slvt.log || true
	grep 'check_slvt: FAIL' $(BAD)/slvt.log
	GOOD_ODB=$(FINAL)/6_final.odb BAD_ODB=$(BAD)/port_clock.odb \
	  openroad -no_splash -no_init -threads 1 -exit tests/cases/tile_late_port_clock.tcl
	TILE_ODB=$(BAD)/port_clock.odb CHECK_CORNER=slow CHECK_MODE=func \
	  CHECK_LIBERTY="$(call corner_libs,WC)" CHECK_SPEF=$(FINAL)/katla_tile_slow.spef \
	  $(CHECK_CLOCKS) > $(BAD)/port_clock.log || true
	grep 'check_port_clocks: FAIL' $(BAD)/port_clock.log

image: doc/images/tile_placed.png doc/images/tile_routed.png

doc/images/tile_placed.png: $(RESULTS)/3_place.odb
doc/images/tile_routed.png: $(FINAL)/6_final.odb
doc/images/tile_%.png: flow/tile/image.tcl flow/tile/image.py
	IMAGE_ODB=$(filter %.odb,$^) IMAGE_BOXES=$(WORK)/tile_$*.txt \
	  openroad -no_splash -no_init -threads 1 -exit flow/tile/image.tcl
	klayout -zz -rd boxes=$(WORK)/tile_$*.txt -rd image=$@ -r flow/tile/image.py
