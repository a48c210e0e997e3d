# Port budgets count from the built tree, so timing is repaired here against the SDC read
# again with propagated clocks, rather than in the stock step before the tree is final.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_clock_skew

# Scan hops between the gated and the free clock branches need many hold buffers
# until the tree balances them, and the stock limit of 20% stops the repair.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
