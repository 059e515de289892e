# band trees and tile spine balanced
source [file join [file dirname [info script]] clock_balance.tcl]

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)

# setup and hold repair, shift paths included
# Every SRAM input asks for about 50 ps of hold, which took 6,151 plain buffers. The delay
# cells that the platform's xp pattern bars do the same with far fewer cells.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
estimate_parasitics -placement
repair_timing_helper
source scripts/hold_at_load.tcl
detailed_placement
check_placement
estimate_parasitics -placement

# repair cells join the supplies
global_connect
