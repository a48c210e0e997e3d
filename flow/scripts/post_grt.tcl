# Timing is repaired here rather than in the stock step, whose hold repair kept adding
# buffers for over 1,000 iterations without moving its worst endpoint. The iteration
# limit does not stop that loop, so the buffer share bounds it: by 3% of the instances
# the hold TNS had fallen from -4.2 ns to under -0.6 ns and moved no further.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 3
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
