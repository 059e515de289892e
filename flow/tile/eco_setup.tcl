# clock pins that the tree builder dropped
source flow/tile/clock_pins.tcl
