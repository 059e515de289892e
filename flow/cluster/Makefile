# Run from the repository root: make -f flow/cluster/Makefile place

FLOW_HOME ?= /opt/orfs/flow
WORK = build/cluster
HOOKS = flow/cluster
RESULTS = $(WORK)/results/asap7/cluster/base

# four threads while the tile flow runs, eight once the tile is placed
NUM_CORES ?= 4

# The platform overwrites DONT_USE_CELLS, so the list is given on the command line. DFFHQx4
# has no scan twin, and the scan flops are left free for sizing.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/cluster/config.mk \
  WORK_HOME=$(WORK) \
  FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth synth-netlist placed-db floorplan place cts grt route finish eco views check-clocks ir-floorplan \
  place-timing image

# synthesis ends at the netlist, which needs no view of the tile
synth:
	$(ORFS) $(RESULTS)/1_2_yosys.v

synth-netlist:
	@echo $(RESULTS)/1_2_yosys.v

placed-db:
	@echo $(RESULTS)/3_place.odb

floorplan place cts grt route finish:
	$(ORFS) $@

# The ECO stage on the routed database, as the eco variant: design, setup and hold repair on the
# routed parasitics, with targets from this database's own timing and electrical state, and the
# nets it touched routed again. The flow's run target pipes its log through tee, so the result
# file is the test of success.
ECO = $(WORK)/results/asap7/cluster/eco
# Setup repair in the ECO stage keeps this margin (ps): the nets that it makes have no parasitics
# until they are routed (EST-0027). Hold and the electrical limits are repaired to what the
# routed database must hold (+5 ps at FF, 5% under each limit); the flow's own margins (15 ps,
# 10%) are for the estimates before routing.
ECO_SETUP_MARGIN ?= 25
ECO_HOLD_MARGIN ?= 5
ECO_ELECTRICAL_MARGIN ?= 5
# 5% under the tile views' 120 ps limit on every data input (flow/tile/Makefile)
ECO_MACRO_INPUT_SLEW ?= 114

$(RESULTS)/6_final.odb:
	$(ORFS) finish

eco: $(RESULTS)/6_final.odb
	rm -f $(ECO)/6_1_fill.odb
	mkdir -p $(ECO) $(WORK)/reports/asap7/cluster/eco $(WORK)/logs/asap7/cluster/eco
	ECO_SDC=constraints/cluster/flow.sdc ECO_RESULTS=$(ECO) \
	  ECO_HOLD_CELLS="*/HB*_ASAP7_75t_*" ECO_HOLD_AT_LOAD_UM=30 \
	  ECO_POST_TCL=scripts/hold_delay_cells.tcl ECO_HOLD_CELL=HB1xp67_ASAP7_75t_R ECO_HOLD_TARGET=$(ECO_HOLD_MARGIN) \
	  ECO_DRC_REPORT=$(WORK)/reports/asap7/cluster/base/5_route_drc.rpt \
	  ECO_REPORTS=$(WORK)/reports/asap7/cluster/eco \
	  ECO_MACRO_INPUT_SLEW=$(ECO_MACRO_INPUT_SLEW) ECO_MACRO_INPUT_BUFFER=BUFx4_ASAP7_75t_R ECO_ROUTE_END_ITERATION=8 \
	  $(ORFS) run RUN_SCRIPT=scripts/eco_routed.tcl RUN_LOG_NAME_STEM=6_eco \
	  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
	  SLEW_MARGIN=$(ECO_ELECTRICAL_MARGIN) CAP_MARGIN=$(ECO_ELECTRICAL_MARGIN)
	test -f $(ECO)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

$(ECO)/6_final.odb:
	$(MAKE) --no-print-directory -f flow/cluster/Makefile eco

# hand-off views, one openroad session a corner
TILE_VIEWS ?= build/tile/results/asap7/tile/eco
SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
corner_libs = $(filter-out %:,$(shell $(ORFS) print-$(1)_NLDM_LIB_FILES))
LIBERTY_slow = WC
LIBERTY_typical = TC
LIBERTY_fast = BC
CORNERS = slow typical fast
# the cluster's final database, after its ECO stage
FINAL = $(ECO)
VIEWS = $(FINAL)/katla_cluster.lef $(foreach corner,$(CORNERS),$(FINAL)/katla_cluster_$(corner).lib)

views: $(FINAL)/6_final.odb
	$(MAKE) --no-print-directory -f flow/cluster/Makefile $(VIEWS)

# Slew limit (ps) that the view puts on each data input. The view's constraints hold for a sharp
# edge; at 120 ps the first cell behind a pin is up to about 25 ps slower than the view says
# (0.24 ps for each ps of input slew, read on the tile's reset input in make-signoff-3: flat timing
# against the views). The level above repairs to the limit, sign-off judges it, and the flat
# timing check reads what remains.
VIEW_INPUT_MAX_TRANSITION ?= 120
$(FINAL)/katla_cluster_%.lib: $(FINAL)/6_final.odb scripts/views.tcl constraints/cluster/views.sdc
	VIEW_RESULTS=$(FINAL) VIEW_NAME=katla_cluster VIEW_CORNER=$* VIEW_INPUT_MAX_TRANSITION=$(VIEW_INPUT_MAX_TRANSITION) VIEW_SDC=constraints/cluster/views.sdc \
	  VIEW_LIBERTY="$(call corner_libs,$(LIBERTY_$*)) $(SRAM_LIB) $(TILE_VIEWS)/katla_tile_$*.lib" \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  openroad -no_splash -no_init -threads 1 -exit scripts/views.tcl

$(FINAL)/katla_cluster.lef: $(FINAL)/6_final.odb scripts/abstract.tcl
	VIEW_RESULTS=$(FINAL) VIEW_NAME=katla_cluster openroad -no_splash -no_init -threads 1 -exit scripts/abstract.tcl

# clock insertion and skew at the port registers of clk, every corner and mode
CHECK_CLOCKS = openroad -no_splash -no_init -threads 1 -exit scripts/check_port_clocks.tcl
check-clocks: $(VIEWS)
	status=0; \
	$(foreach corner,$(CORNERS),for mode in func shift capture bist; do \
	  CHECK_ODB=$(FINAL)/6_final.odb CHECK_CORNER=$(corner) CHECK_MODE=$$mode \
	  CHECK_LIBERTY="$(call corner_libs,$(LIBERTY_$(corner))) $(SRAM_LIB) $(TILE_VIEWS)/katla_tile_$(corner).lib" \
	  CHECK_SPEF=$(FINAL)/katla_cluster_$(corner).spef CHECK_SDC=constraints/cluster/$$mode.sdc \
	  CHECK_SKIP_PORTS="tap_*" $(CHECK_CLOCKS) || status=1; done;) \
	exit $$status

# static drop on the floorplan's grid, with the macros' power
ir-floorplan: floorplan
	openroad -no_splash -no_init -threads $(NUM_CORES) -exit \
	  -log $(WORK)/ir_floorplan.log flow/cluster/ir_floorplan.tcl

# placed timing in every sign-off mode
place-timing:
	for mode in func shift capture bist; do \
	  MODE=$$mode openroad -no_splash -no_init -threads $(NUM_CORES) -exit \
	    -log $(WORK)/place_timing_$$mode.log flow/cluster/report_modes.tcl > /dev/null; \
	  grep -A3 "^mode" $(WORK)/place_timing_$$mode.log; \
	done

# the cluster for the documents, cells by unit: the placed database, and the final one
IMAGE_PLACED ?= $(RESULTS)/3_place.odb
IMAGE_ROUTED ?= $(FINAL)/6_final.odb
image: doc/images/cluster_placed.png doc/images/cluster_routed.png

doc/images/cluster_placed.png: $(IMAGE_PLACED)
doc/images/cluster_routed.png: $(IMAGE_ROUTED)
doc/images/cluster_%.png: flow/cluster/image.tcl flow/cluster/image.py
	IMAGE_ODB=$(filter %.odb,$^) IMAGE_BOXES=$(WORK)/image_boxes_$*.txt \
	  openroad -no_splash -no_init -threads 1 -exit flow/cluster/image.tcl
	IMAGE_BOXES=$(WORK)/image_boxes_$*.txt IMAGE_PNG=$@ $(PYTHON_EXE) flow/cluster/image.py

# one stage again, without its dependencies (do-floorplan, do-place and so on)
do-%:
	$(ORFS) do-$*
