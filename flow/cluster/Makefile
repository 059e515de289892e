# Run from the repository root: make -f flow/cluster/Makefile place

FLOW_HOME ?= /opt/orfs/flow
WORK = build/cluster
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

.PHONY: synth synth-netlist placed-db floorplan place cts route finish ir-floorplan place-timing image

# synthesis ends at the netlist, which needs no view of the tile
synth:
	$(ORFS) $(RESULTS)/1_2_yosys.v

synth-netlist:
	@echo $(RESULTS)/1_2_yosys.v

placed-db:
	@echo $(RESULTS)/3_place.odb

floorplan place cts route finish:
	$(ORFS) $@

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
image:
	IMAGE_ODB=$(RESULTS)/3_place.odb IMAGE_BOXES=$(WORK)/image_boxes.txt \
	  openroad -no_splash -no_init -threads 1 -exit flow/cluster/image.tcl
	IMAGE_BOXES=$(WORK)/image_boxes.txt IMAGE_PNG=doc/images/cluster_placed.png \
	  $(PYTHON_EXE) flow/cluster/image.py

# one stage again, without its dependencies (do-floorplan, do-place and so on)
do-%:
	$(ORFS) do-$*
