HOOKS = flow/cluster

export DESIGN_NAME = katla_cluster
export DESIGN_NICKNAME = cluster
export PLATFORM = asap7

# tile views: katla_tile.lef, katla_tile_slow.lib and katla_tile_fast.lib of
# the tile flow's abstract; TILE_VIEWS can point at earlier views meanwhile
TILE_VIEWS ?= build/tile/results/asap7/tile/eco
export TILE_LEF = $(TILE_VIEWS)/katla_tile.lef
TILE_LIB_SLOW = $(TILE_VIEWS)/katla_tile_slow.lib
TILE_LIB_FAST = $(TILE_VIEWS)/katla_tile_fast.lib
export TILE_INSERTION = $(TILE_VIEWS)/katla_tile_insertion.tcl

# the SRAM comes from the platform, which has no GDS for it
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_LEF)
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds
# the platform has no layout of the SRAM, so its cell stays empty in the GDS
export GDS_ALLOW_EMPTY = fakeram_256x64
export ADDITIONAL_LIBS = $(SRAM_LIB) $(wildcard $(TILE_LIB_SLOW))

# synthesis
# The tile is a macro here, known by its Liberty. Before the tile flow has
# written one, the tile's RTL stands in as a black box.
TOP_FILES := $(foreach module, cluster seq cfg bank sram mbist tap sync \
  reset_sync clock_gate, rtl/katla_$(module).sv)
export VERILOG_FILES = $(TOP_FILES)
ifeq ($(wildcard $(TILE_LIB_SLOW)),)
  export VERILOG_FILES = $(TOP_FILES) $(filter-out $(TOP_FILES), $(wildcard rtl/katla_*.sv))
  export SYNTH_BLACKBOXES = katla_tile
  export SYNTH_CANONICALIZE_TCL = $(HOOKS)/synth_blackbox.tcl
endif
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SDC_FILE = constraints/cluster/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# corners
# The flow repairs both. The SRAM has one typical view, used at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_LIB_FAST)

# floorplan
# The die follows the tile (97.038 by 69.930 um): 4 tiles and 5 channels of
# at most 12 um across, 448.2 rounded down to 448.032; two 46 um bands, two
# tile rows and one channel up, 243.9 rounded to 243.648. geometry.tcl stops
# the flow when the tile and these figures disagree.
export DIE_AREA = 0 0 448.032 243.648
export CORE_AREA = 1.080 1.080 446.952 242.568
export FOOTPRINT_TCL = $(HOOKS)/pins.tcl
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl
export PDN_TCL = $(HOOKS)/pdn.tcl

# placement
# The bands are 15% full on average; at 0.55 the placer packed the configuration unit and the
# sequencer beside the south macros, and make-signoff-1's detailed route stalled at 62 markers
# over one macro, where M6 is the band's only east-west layer. At 0.35 (cluster-density-1) the
# same floorplan routed clean in 11 rounds (93.9 min on 14 threads), with hold +12.0 ps at FF and
# setup -28.1 ps at SS on the routed wires before the ECO stage, which was not yet run on it.
export PLACE_DENSITY = 0.35
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS)/place_repair.tcl

# clock tree and repair
# Clock wires are estimated on M5, and the tree takes LVT buffers of the tile's sizes. The
# spine, the band taps and their balance are the cluster's own (clock_tree.tcl,
# clock_balance.tcl); the builder grows the trees below the eight taps.
export LAYER_PARASITICS_FILE = $(HOOKS)/parasitics.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(HOOKS)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/post_cts.tcl
export CLUSTER_SDC = $(SDC_FILE)
# Hold is repaired after the tree and after global routing to 15 ps, so that the routed cluster
# holds at least +5 ps at FF. Design repair keeps 10% under the slew and capacitance limits.
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
# Wires over 150 um get repeaters in the design repair after global routing (grt_repair.tcl; the
# flow's own repairs pass no wire limit): a read-back wire of 223 um from one BUFx16f left 414 ps
# of slew at the slow corner (cluster-signoff-2).
export MAX_WIRE_LENGTH = 150
# setup margin of the repair after global routing, in ps (grt_repair.tcl gives the figures)
export GRT_SETUP_MARGIN = 20
# slew margin (%) of the repair after global routing (grt_repair.tcl gives the figures)
export GRT_SLEW_MARGIN = 30

# routing
# signals to M7; M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(HOOKS)/fastroute.tcl
# The cluster repairs after global routing in its own hook (grt_repair.tcl), in place of the
# flow's, which crawled for 45 minutes on hold at the sequencer's scan inputs (cluster-route-2).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/grt_repair.tcl
export GRT_HOLD_ITERATIONS = 30
# Detailed routing stops after 8 rounds. In make-signoff-5 the router reached 141 markers at the
# pin edge of bank 1's second macro by round 9 and then cleared about one a round at 10 to 16
# minutes each; the ECO stage routes the marked nets again.
export DETAILED_ROUTE_END_ITERATION = 8
# placement keeps the floorplan's layer margins; global routing takes its own
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/grt_layers.tcl
export PRE_FINAL_REPORT_TCL = $(HOOKS)/layer_rc.tcl
export SKIP_REPORT_METRICS = 1
