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

.PHONY: synth synth-netlist placed-db floorplan place cts route finish eco-clock eco eco2 eco3 eco4 eco5 views check-clocks ir-floorplan \
  place-timing image

# synthesis ends at the netlist, which needs no view of the tile
synth:
	$(ORFS) $(RESULTS)/1_2_yosys.v

synth-netlist:
	@echo $(RESULTS)/1_2_yosys.v

placed-db:
	@echo $(RESULTS)/3_place.odb

floorplan place cts route finish:
	$(ORFS) $@

# timing ECO on the routed database, as the eco variant; the flow's run target pipes its log
# through tee, so the result file is the test of success
ECO = $(WORK)/results/asap7/cluster/eco
ECO_CLOCK = $(WORK)/results/asap7/cluster/eco_clock
# Setup repair in the ECO stage keeps this margin (ps): the nets that it makes have no parasitics
# until they are routed (EST-0027).
ECO_SETUP_MARGIN ?= 25

# clock-tree ECO on the routed database (flow/cluster/clock_eco.tcl), routed and extracted as a
# variant of its own, so that the timing ECO reads the moved clock wires from its SPEF
eco-clock: finish
	rm -f $(ECO_CLOCK)/6_1_fill.odb
	mkdir -p $(ECO_CLOCK) $(WORK)/reports/asap7/cluster/eco_clock $(WORK)/logs/asap7/cluster/eco_clock
	ECO_SDC=constraints/cluster/flow.sdc ECO_PRE_TCL=$(HOOKS)/clock_eco.tcl ECO_REPAIR=0 \
	  ECO_RESULTS=$(ECO_CLOCK) \
	  ECO_DRC_REPORT=$(WORK)/reports/asap7/cluster/base/5_route_drc.rpt \
	  ECO_REPORTS=$(WORK)/reports/asap7/cluster/eco_clock \
	  $(ORFS) run RUN_SCRIPT=scripts/eco_routed.tcl RUN_LOG_NAME_STEM=6_eco_clock
	test -f $(ECO_CLOCK)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco_clock do-6_report
	cp $(ECO_CLOCK)/6_1_fill.sdc $(ECO_CLOCK)/6_final.sdc

# timing ECO on the clock ECO's database, as the eco variant
eco: eco-clock
	rm -f $(ECO)/6_1_fill.odb
	mkdir -p $(ECO) $(WORK)/reports/asap7/cluster/eco $(WORK)/logs/asap7/cluster/eco
	ECO_SDC=constraints/cluster/flow.sdc ECO_PRE_TCL=$(HOOKS)/eco_setup.tcl ECO_RESULTS=$(ECO) \
	  ECO_HOLD_CELLS="*/HB*_ASAP7_75t_*" \
	  ECO_POST_TCL=scripts/hold_delay_cells.tcl ECO_HOLD_CELL=HB1xp67_ASAP7_75t_R \
	  ECO_DRC_REPORT=$(WORK)/reports/asap7/cluster/eco_clock/6_eco_drc.rpt \
	  ECO_REPORTS=$(WORK)/reports/asap7/cluster/eco \
	  $(ORFS) FLOW_VARIANT=eco_clock run RUN_SCRIPT=scripts/eco_routed.tcl RUN_LOG_NAME_STEM=6_eco \
	  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN)
	test -f $(ECO)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Second ECO stage on the routed ECO database and its SPEF, as the eco2 variant: the second
# clock-tree ECO (flow/cluster/clock_eco2.tcl), design repair of the first stage's new nets now
# that they have parasitics, and setup and hold repair as in the first stage.
ECO2 = $(WORK)/results/asap7/cluster/eco2
$(ECO)/6_final.odb:
	$(MAKE) --no-print-directory -f flow/cluster/Makefile eco

eco2: $(ECO)/6_final.odb
	cp $(ECO)/6_1_fill.sdc $(ECO)/6_final.sdc
	rm -f $(ECO2)/6_1_fill.odb
	mkdir -p $(ECO2) $(WORK)/reports/asap7/cluster/eco2 $(WORK)/logs/asap7/cluster/eco2
	ECO_SDC=constraints/cluster/flow.sdc ECO_PRE_TCL=$(HOOKS)/eco2_setup.tcl ECO_RESULTS=$(ECO2) \
	  ECO_HOLD_CELLS="*/HB*_ASAP7_75t_*" \
	  ECO_POST_TCL=scripts/hold_delay_cells.tcl ECO_HOLD_CELL=HB1xp67_ASAP7_75t_R \
	  ECO_DRC_REPORT=$(WORK)/reports/asap7/cluster/eco/6_eco_drc.rpt \
	  ECO_REPORTS=$(WORK)/reports/asap7/cluster/eco2 \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=scripts/eco_routed.tcl RUN_LOG_NAME_STEM=6_eco2 \
	  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN)
	test -f $(ECO2)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco2 do-6_report do-gds

# Third ECO stage on the routed eco2 database and its SPEF, as the eco3 variant: wire9807 back
# beside its loads (flow/cluster/clock_eco3.tcl), buffers at the
# tiles' clock pins whose slew is over 100 ps at SS (flow/cluster/tile_clock.tcl), then design,
# setup and hold repair as in the stages before.
ECO3 = $(WORK)/results/asap7/cluster/eco3
$(ECO2)/6_final.odb:
	$(MAKE) --no-print-directory -f flow/cluster/Makefile eco2

eco3: $(ECO2)/6_final.odb
	cp $(ECO2)/6_1_fill.sdc $(ECO2)/6_final.sdc
	rm -f $(ECO3)/6_1_fill.odb
	mkdir -p $(ECO3) $(WORK)/reports/asap7/cluster/eco3 $(WORK)/logs/asap7/cluster/eco3
	ECO_SDC=constraints/cluster/flow.sdc ECO_PRE_TCL=$(HOOKS)/eco3_setup.tcl ECO_RESULTS=$(ECO3) \
	  ECO_HOLD_CELLS="*/HB*_ASAP7_75t_*" \
	  ECO_POST_TCL=scripts/hold_delay_cells.tcl ECO_HOLD_CELL=HB1xp67_ASAP7_75t_R \
	  ECO_DRC_REPORT=$(WORK)/reports/asap7/cluster/eco2/6_eco_drc.rpt \
	  ECO_REPORTS=$(WORK)/reports/asap7/cluster/eco3 \
	  $(ORFS) FLOW_VARIANT=eco2 run RUN_SCRIPT=scripts/eco_routed.tcl RUN_LOG_NAME_STEM=6_eco3 \
	  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN)
	test -f $(ECO3)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco3 do-6_report do-gds

$(ECO3)/6_final.odb:
	$(MAKE) --no-print-directory -f flow/cluster/Makefile eco3

# Fourth ECO stage on the routed eco3 database and its SPEF, as the eco4 variant: a BUFx24 on
# the long clock wire to the configuration unit (flow/cluster/clock_eco4.tcl), hold cells
# beside their one load where it stood over 30 um away, then design, setup and hold repair as
# before, the new hold cells placed so too. Each stage's hold repair makes nets that its own
# repairs read without wires; this one moves the weak delay cells off the long wires.
ECO4 = $(WORK)/results/asap7/cluster/eco4
eco4: $(ECO3)/6_final.odb
	cp $(ECO3)/6_1_fill.sdc $(ECO3)/6_final.sdc
	rm -f $(ECO4)/6_1_fill.odb
	mkdir -p $(ECO4) $(WORK)/reports/asap7/cluster/eco4 $(WORK)/logs/asap7/cluster/eco4
	ECO_SDC=constraints/cluster/flow.sdc ECO_PRE_TCL=$(HOOKS)/eco4_setup.tcl ECO_RESULTS=$(ECO4) \
	  ECO_HOLD_CELLS="*/HB*_ASAP7_75t_*" ECO_HOLD_AT_LOAD_UM=30 \
	  ECO_POST_TCL=scripts/hold_delay_cells.tcl ECO_HOLD_CELL=HB1xp67_ASAP7_75t_R \
	  ECO_DRC_REPORT=$(WORK)/reports/asap7/cluster/eco3/6_eco_drc.rpt \
	  ECO_REPORTS=$(WORK)/reports/asap7/cluster/eco4 \
	  $(ORFS) FLOW_VARIANT=eco3 run RUN_SCRIPT=scripts/eco_routed.tcl RUN_LOG_NAME_STEM=6_eco4 \
	  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN)
	test -f $(ECO4)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco4 do-6_report do-gds

$(ECO4)/6_final.odb:
	$(MAKE) --no-print-directory -f flow/cluster/Makefile eco4

# Fifth ECO stage on the routed eco4 database, as the eco5 variant: SLVT clock buffers below the
# branch to the configuration unit's corner and RVT on the leaves of the earliest port registers
# (flow/cluster/clock_eco5.tcl), which keep their wires since only the threshold voltage
# changes (ECO_KEEP_VT_SWAPS); stronger drivers for the four pins that the eco4 sign-off read
# over the slew limit, in SLVT where no larger cell exists; then the repairs as before.
ECO5 = $(WORK)/results/asap7/cluster/eco5
eco5: $(ECO4)/6_final.odb
	cp $(ECO4)/6_1_fill.sdc $(ECO4)/6_final.sdc
	rm -f $(ECO5)/6_1_fill.odb
	mkdir -p $(ECO5) $(WORK)/reports/asap7/cluster/eco5 $(WORK)/logs/asap7/cluster/eco5
	ECO_SDC=constraints/cluster/flow.sdc ECO_PRE_TCL=$(HOOKS)/eco5_setup.tcl ECO_RESULTS=$(ECO5) \
	  ECO_KEEP_VT_SWAPS=1 SLEW_UPSIZE_VT=1 \
	  SLEW_UPSIZE_PINS="u_cfg/place6986/A hold12827/A hold13287/Y place7768/A" \
	  ECO_HOLD_CELLS="*/HB*_ASAP7_75t_*" ECO_HOLD_AT_LOAD_UM=30 \
	  ECO_POST_TCL=scripts/hold_delay_cells.tcl ECO_HOLD_CELL=HB1xp67_ASAP7_75t_R \
	  ECO_DRC_REPORT=$(WORK)/reports/asap7/cluster/eco4/6_eco_drc.rpt \
	  ECO_REPORTS=$(WORK)/reports/asap7/cluster/eco5 \
	  $(ORFS) FLOW_VARIANT=eco4 run RUN_SCRIPT=scripts/eco_routed.tcl RUN_LOG_NAME_STEM=6_eco5 \
	  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN)
	test -f $(ECO5)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco5 do-6_report do-gds

$(ECO5)/6_final.odb:
	$(MAKE) --no-print-directory -f flow/cluster/Makefile eco5

# hand-off views, one openroad session a corner
TILE_VIEWS ?= build/tile/results/asap7/tile/eco
SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
corner_libs = $(filter-out %:,$(shell $(ORFS) print-$(1)_NLDM_LIB_FILES))
LIBERTY_slow = WC
LIBERTY_typical = TC
LIBERTY_fast = BC
CORNERS = slow typical fast
# the cluster's final database: eco5, the last ECO stage
FINAL = $(ECO5)
VIEWS = $(FINAL)/katla_cluster.lef $(foreach corner,$(CORNERS),$(FINAL)/katla_cluster_$(corner).lib)

views: $(FINAL)/6_final.odb
	$(MAKE) --no-print-directory -f flow/cluster/Makefile $(VIEWS)

$(FINAL)/katla_cluster_%.lib: $(FINAL)/6_final.odb scripts/views.tcl constraints/cluster/views.sdc
	VIEW_RESULTS=$(FINAL) VIEW_NAME=katla_cluster VIEW_CORNER=$* VIEW_SDC=constraints/cluster/views.sdc \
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

# placed cluster for the documents
# cells by unit, from the placed database or another (IMAGE_STAGE=6_final)
IMAGE_STAGE ?= 3_place
image:
	IMAGE_ODB=$(RESULTS)/$(IMAGE_STAGE).odb IMAGE_BOXES=$(WORK)/image_boxes.txt \
	  openroad -no_splash -no_init -threads 1 -exit flow/cluster/image.tcl
	IMAGE_BOXES=$(WORK)/image_boxes.txt IMAGE_PNG=doc/images/cluster_placed.png \
	  $(PYTHON_EXE) flow/cluster/image.py

# one stage again, without its dependencies (do-floorplan, do-place and so on)
do-%:
	$(ORFS) do-$*
