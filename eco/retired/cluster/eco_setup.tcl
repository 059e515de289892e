# The SRAM inputs' hold takes the delay cells, as after the tree; the Makefile hands them to hold
# repair alone (ECO_HOLD_CELLS). The clock-tree ECO is a stage of its own before this one.

# scan_out gating, for a database stitched before the stitch gated its ports
source scripts/scan_out_gate.tcl

# wires longer than this (um) get repeaters in design repair: one read-back wire of 223 um left
# 414 ps of slew at the slow corner, which repair_design did not mend on its own
set ::env(ECO_MAX_WIRE_UM) 150
