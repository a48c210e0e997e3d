# Extraction session of the second repair round (stage 5_5_eco_fix): parasitics of the
# routed ECO database for eco_fix.tcl. The database is not written here, because
# extract_parasitics re-encodes the wires it reads, and a database written after it held
# wires that the detailed router then counted 1.5 million markers on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FIX_INPUT) 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco_fix.spef
