# port budgets against the built tree
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)

# setup and hold repair, shift paths included
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
