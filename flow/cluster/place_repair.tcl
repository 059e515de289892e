# setup repair on the legal placement, then legalize again
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# worst paths, setup at the slow corner and hold at the fast one
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $reports/3_place_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair cells join the supplies
global_connect
