# delay cells for the SRAM inputs' hold, as after the tree
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]

# scan_out gating, for a database stitched before the stitch gated its ports
source scripts/scan_out_gate.tcl
