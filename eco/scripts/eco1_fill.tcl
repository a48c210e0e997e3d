# Filler cells in the sites that the ECO left free; writes 5_route.odb, which the stock
# final stage reads as the base's final stage does.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_2_route.odb eco1_0_start.sdc

filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
