# cells of each level's final database by class against its synthesized netlist, and the tile's
# register-to-register setup slack apart from its lockup latches
CELLS_WORK ?= build/cells
CELLS_TILE_SYNTH ?= build/tile/results/asap7/tile/base/1_2_yosys.v
CELLS_TILE_FINAL ?= build/tile/results/asap7/tile/eco/6_final.odb
CELLS_CLUSTER_SYNTH ?= build/cluster/results/asap7/cluster/base/1_2_yosys.v
CELLS_CLUSTER_FINAL ?= build/cluster/results/asap7/cluster/eco/6_final.odb
CELL_CLASSES = openroad -no_splash -no_init -threads 1 -exit scripts/cell_classes.tcl

.PHONY: report-cells-tile report-cells-cluster test-cell-classes report-reg2reg-tile test-reg2reg

report-cells-tile:
	mkdir -p $(CELLS_WORK)
	CELLS_SYNTH=$(CELLS_TILE_SYNTH) CELLS_FINAL=$(CELLS_TILE_FINAL) CELLS_REPORT=$(CELLS_WORK)/tile.rpt \
	  $(CELL_CLASSES)

report-cells-cluster:
	mkdir -p $(CELLS_WORK)
	CELLS_SYNTH=$(CELLS_CLUSTER_SYNTH) CELLS_FINAL=$(CELLS_CLUSTER_FINAL) CELLS_REPORT=$(CELLS_WORK)/cluster.rpt \
	  $(CELL_CLASSES)

# the script must fail on a cell whose name no step of the flow gives, and name it, and on a
# missing database
CELLS_BAD = $(CELLS_WORK)/bad
test-cell-classes:
	rm -rf $(CELLS_BAD)
	mkdir -p $(CELLS_BAD)
	GOOD_ODB=$(CELLS_TILE_FINAL) BAD_ODB=$(CELLS_BAD)/unknown_name.odb \
	  openroad -no_splash -no_init -threads 1 -exit tests/cases/cell_classes_unknown_name.tcl
	! CELLS_SYNTH=$(CELLS_TILE_SYNTH) CELLS_FINAL=$(CELLS_BAD)/unknown_name.odb \
	  CELLS_REPORT=$(CELLS_BAD)/unknown_name.rpt $(CELL_CLASSES) > $(CELLS_BAD)/unknown_name.log
	grep -x 'cell_classes katla_tile: unclassified stray_buffer_1 (BUFx2_ASAP7_75t_L)' $(CELLS_BAD)/unknown_name.log
	grep -x 'cell_classes katla_tile: FAIL' $(CELLS_BAD)/unknown_name.log
	! CELLS_SYNTH=$(CELLS_TILE_SYNTH) CELLS_FINAL=$(CELLS_BAD)/missing.odb \
	  CELLS_REPORT=$(CELLS_BAD)/missing.rpt $(CELL_CLASSES) > $(CELLS_BAD)/missing.log
	grep -x 'cell_classes: missing $(CELLS_BAD)/missing.odb' $(CELLS_BAD)/missing.log

# the tile at the slow corner in func, on sign-off's parasitics and with the SDC files that
# sign-off reads for that mode
REG2REG_ODB ?= $(CELLS_TILE_FINAL)
REG2REG_SPEF ?= build/signoff/tile/parasitics/SS.spef
REG2REG_SDC ?= constraints/tile/drivers.sdc constraints/tile/func.sdc
REG2REG_REPORTS ?= $(CELLS_WORK)/reg2reg
REG2REG = openroad -no_splash -no_init -threads 1 -exit scripts/report_reg2reg.tcl

report-reg2reg-tile:
	REG2REG_ODB=$(REG2REG_ODB) REG2REG_SPEF=$(REG2REG_SPEF) REG2REG_SDC="$(REG2REG_SDC)" \
	  REG2REG_LIBERTY="$(call flat_liberty,WC)" REG2REG_REPORTS=$(REG2REG_REPORTS) $(REG2REG)

# the report must fail on missing parasitics, and when no clock reaches the flops
test-reg2reg:
	rm -rf $(CELLS_BAD)/reg2reg
	mkdir -p $(CELLS_BAD)/reg2reg
	! REG2REG_ODB=$(REG2REG_ODB) REG2REG_SPEF=$(CELLS_BAD)/reg2reg/missing.spef REG2REG_SDC="$(REG2REG_SDC)" \
	  REG2REG_LIBERTY="$(call flat_liberty,WC)" REG2REG_REPORTS=$(CELLS_BAD)/reg2reg $(REG2REG) \
	  > $(CELLS_BAD)/reg2reg/missing.log 2>&1
	grep -x 'report_reg2reg: missing $(CELLS_BAD)/reg2reg/missing.spef' $(CELLS_BAD)/reg2reg/missing.log
	! REG2REG_ODB=$(REG2REG_ODB) REG2REG_SPEF=$(REG2REG_SPEF) REG2REG_SDC=tests/cases/reg2reg_no_clock.sdc \
	  REG2REG_LIBERTY="$(call flat_liberty,WC)" REG2REG_REPORTS=$(CELLS_BAD)/reg2reg $(REG2REG) \
	  > $(CELLS_BAD)/reg2reg/no_clock.log 2>&1
	grep -x 'report_reg2reg katla_tile: no path from a flop to a flop' $(CELLS_BAD)/reg2reg/no_clock.log
	grep -x 'report_reg2reg katla_tile: FAIL' $(CELLS_BAD)/reg2reg/no_clock.log
