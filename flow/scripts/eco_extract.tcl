# Extraction session of the ECO (stage 5_4_eco): parasitics of the routed, filled
# database for eco_repair.tcl. The database is not written here, because
# extract_parasitics re-encodes the wires it reads, and a database written after it held
# wires that the detailed router then counted 1.5 million markers on (the same finding
# as in eco_fix_extract.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
