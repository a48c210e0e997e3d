# Parasitics of the routed ECO database, in a session of its own: extract_parasitics
# re-encodes the wires it reads, so no database is written here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_2_route.odb eco1_0_start.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco1_2_route.spef
