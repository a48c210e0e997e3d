# Port budgets count from the built tree, so timing is repaired here against the SDC read
# again with propagated clocks, rather than in the stock step before the tree is final.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
