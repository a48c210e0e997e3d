# Setup is repaired here, and hold only after the tree. The stock hold repair at this
# stage spun on one endpoint (-60.9 ps) for over 1,000 iterations, and neither an
# iteration limit nor a 3% buffer share ended the loop, so the remaining hold misses
# are left to an ECO on the routed database.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose

repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
write_guides $::env(RESULTS_DIR)/route.guide
