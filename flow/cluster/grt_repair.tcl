# Repair on the global route's parasitics, before detailed routing.
# The placement's estimate misses long read-back nets into the configuration unit (118 fF in
# cluster-route-4) and wires on the word clocks, which the global route sees. Slew,
# capacitance, setup and hold are repaired here with the router following each edit. Hold repair
# is bounded by GRT_HOLD_ITERATIONS: it once ran at 20 s an iteration without progress
# (cluster-route-5), when the tree's hold repair had left thousands of endpoints to it.
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design_helper
repair_timing_helper -setup
if {$::env(GRT_HOLD_ITERATIONS) > 0} {
  repair_timing_helper -hold -max_iterations $::env(GRT_HOLD_ITERATIONS)
  source scripts/hold_at_load.tcl
}
detailed_placement
check_placement
global_connect
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing

# worst paths after the repair, setup at the slow corner and hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/5_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $::env(REPORTS_DIR)/5_grt_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
