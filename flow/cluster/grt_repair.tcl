# Repair on the global route's parasitics, before detailed routing.
# The placement's estimate misses long read-back nets into the configuration unit (118 fF in
# cluster-route-4) and wires on the word clocks, which the global route sees. Slew,
# capacitance, setup and hold are repaired here with the router following each edit. Hold repair
# is bounded by GRT_HOLD_ITERATIONS: it once ran at 20 s an iteration without progress
# (cluster-route-5), when the tree's hold repair had left thousands of endpoints to it.
# One round of repair with the router following each edit, then legalization and the router's
# own update. Design repair takes the flow's wire limit (MAX_WIRE_LENGTH), which the flow's
# helper does not pass: without it the placement kept 176 um wires from a BUFx3 in the north
# band to the configuration unit in the south band, where the routed wires read 526 ps of slew
# against 320 and the read-back paths -28.1 ps of setup at SS (cluster-density-1); with the
# limit the repair puts their repeaters in the channel between the tile rows. Setup is repaired
# to GRT_SETUP_MARGIN (ps): the routed wires read setup 22.3 ps worse than this stage's
# estimate in cluster-density-1 (-28.1 against -5.8 ps), most of it on those long wires.
proc grt_repair_round {round} {
  global_route -start_incremental
  estimate_parasitics -global_routing
  puts "grt repair round $round"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  log_cmd repair_design -verbose -max_wire_length $::env(MAX_WIRE_LENGTH) \
    -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set flow_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : ""}]
  set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
  repair_timing_helper -setup
  if {$flow_margin eq ""} { unset ::env(SETUP_SLACK_MARGIN) } else { set ::env(SETUP_SLACK_MARGIN) $flow_margin }
  if {$::env(GRT_HOLD_ITERATIONS) > 0} {
    repair_timing_helper -hold -max_iterations $::env(GRT_HOLD_ITERATIONS)
    source scripts/hold_at_load.tcl
  }
  detailed_placement
  check_placement
  global_connect
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair_$round.rpt
  estimate_parasitics -global_routing
}
# Slew is repaired GRT_SLEW_MARGIN (%) under the limit: on make-signoff-2's routed wires seven
# nets stood over the 320 ps limit (up to 341.4 ps) that this stage's estimate had put at 261 to
# 281 ps, 1.21 to 1.28 times less, and the ECO stage's buffers for them make the router redraw
# the whole die (cluster-eco-1).
# Two rounds: in the first the repeaters of the long wires stand where the repair put them, over
# tiles and macros too, and legalization moves them to the rows; the second repairs on the
# legal placement. With one round setup read +32.8 ps before legalization and -10.6 ps after it
# (the global route of cluster-density-1's tree with these settings).
grt_repair_round 1
grt_repair_round 2

# worst paths after the repair, setup at the slow corner and hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/5_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $::env(REPORTS_DIR)/5_grt_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
