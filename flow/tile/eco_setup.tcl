# clock pins that the tree builder dropped
source flow/tile/clock_pins.tcl

# scan_out gating, for a database stitched before the stitch gave the gate a port buffer
source scripts/scan_out_gate.tcl
