# Run from the repository root: make -f flow/tile/Makefile place

FLOW_HOME ?= /opt/orfs/flow
WORK = build/tile
RESULTS = $(WORK)/results/asap7/tile/base
REPORTS = $(WORK)/reports/asap7/tile/base

# The platform overwrites DONT_USE_CELLS, so the list is given on the command line. DFFHQx4 is
# barred because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/tile/config.mk \
  WORK_HOME=$(WORK) \
  FLOW_VARIANT=base \
  NUM_CORES=8 \
  DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place cts route final abstract check image

synth:
	$(ORFS) synth

$(WORK)/core_area.mk: $(RESULTS)/1_synth.odb flow/tile/core_area.tcl
	SYNTH_ODB=$(RESULTS)/1_synth.odb CORE_AREA_FILE=$@ \
	  openroad -no_splash -no_init -threads 1 -exit flow/tile/core_area.tcl

$(RESULTS)/1_synth.odb:
	$(ORFS) synth

floorplan: $(WORK)/core_area.mk
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

abstract: final
	$(ORFS) generate_abstract

# one stage again, without its dependencies (do-floorplan, do-place, do-cts and so on)
do-%:
	$(ORFS) do-$*

check:
	TILE_ODB=$(RESULTS)/3_place.odb TILE_CONFIG=flow/tile/config.mk \
	  openroad -no_splash -no_init -threads 1 -exit scripts/check_floorplan.tcl

image:
	IMAGE_ODB=$(RESULTS)/3_place.odb IMAGE_BOXES=$(WORK)/tile_placed.txt \
	  openroad -no_splash -no_init -threads 1 -exit flow/tile/image.tcl
	klayout -zz -rd boxes=$(WORK)/tile_placed.txt -rd image=doc/images/tile_placed.png \
	  -r flow/tile/image.py
