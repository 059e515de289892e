# Repair on the global route's parasitics, before detailed routing.
# The routed cluster of cluster-route-4 skipped all repair after the tree, and sign-off then
# found long read-back nets into the configuration unit at 118 fF (setup -585.7 ps) and the
# sequencer's word clocks behind a clock net of 57 fF (hold -194.2 ps): the placement's
# estimate had seen neither. The global route sees both, so slew, capacitance, setup and hold
# are repaired here, with the router following each edit. Hold repair here once ran for 45
# minutes without end on the sequencer's gated scan inputs (cluster-route-2), and at 20 s an
# iteration again in cluster-route-5 (90 iterations, worst -10.7 ps unchanged), so it runs here
# only if GRT_HOLD_ITERATIONS is above 0; the ECO stage on the routed database repairs hold.
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design_helper
repair_timing_helper -setup
if {$::env(GRT_HOLD_ITERATIONS) > 0} {
  repair_timing_helper -hold -max_iterations $::env(GRT_HOLD_ITERATIONS)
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
