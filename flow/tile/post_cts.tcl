source [file join [file dirname [info script]] clock_pins.tcl]

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(TILE_SDC)

# setup and hold repair, shift paths included
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

# repair and stitching add cells after the grid was connected
global_connect
