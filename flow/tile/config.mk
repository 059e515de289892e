export PLATFORM = asap7
export DESIGN_NAME = katla_tile
export DESIGN_NICKNAME = tile

TILE_DIR = flow/tile

# sources
export VERILOG_FILES = $(addprefix rtl/, \
  katla_tile.sv katla_tile_ctl.sv katla_tile_in.sv katla_tile_out.sv \
  katla_pe.sv katla_halo.sv katla_fp16_convert.sv katla_fp16_mul.sv \
  katla_fp32_add.sv katla_clock_gate.sv)
export SDC_FILE = constraints/tile/flow.sdc
export TILE_SDC = constraints/tile/flow.sdc

# corners
# Synthesis maps at the slow corner. Placement, the tree and routing repair both corners.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(TILE_DIR)/parasitics.tcl

# synthesis
# The platform's adder map builds slow ripple carries from FAx1 and HAxp5, so adders are left
# to Yosys, and ABC maps for delay. Module names are kept for the reports and the picture.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
# DIE_AREA and CORE_AREA come from the synthesized netlist (core_area.tcl).
-include $(WORK_HOME)/core_area.mk
export FOOTPRINT_TCL = $(TILE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_DIR)/scan_swap.tcl
export PDN_TCL = $(TILE_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# place
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(TILE_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_DIR)/place_repair.tcl

# clock tree
# Left to itself the builder took BUFx24 for every tree buffer, 8% of the cell area, for a clock
# slew of 23 ps against the 60 ps allowed.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TILE_DIR)/cts_setup.tcl
# Port budgets follow the built tree, so timing is repaired in POST_CTS_TCL after the SDC is
# read again. Hold is repaired after the tree and after global routing to 12 ps: 6 ps that flat
# timing across the cluster loses inside the tile, and 6 ps that extracted wires took from the
# global router's estimate (+6.0 to +1.2 ps at the fast corner, tile-route-1), so that the
# routed tile holds at least +5 ps at FF without a later stage.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 12
# Design repair keeps 10% under the slew and capacitance limits, so that the routed tile stays
# at least 5% under them at every corner.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# route
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(TILE_DIR)/grt_layers.tcl

# final
export POST_FINAL_REPORT_TCL = $(TILE_DIR)/final_timing.tcl
