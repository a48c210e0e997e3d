# Routing session of the hold ECO (stage 5_4_eco): detailed routing of the nets that
# eco_hold.tcl left without wires, antenna repair, fill. Reads 5_4_eco_placed.odb and
# writes 5_4_eco.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# The router routes every net from its guides, whatever wires it finds: with the old wires
# kept and only the touched nets' wires removed, run 7's first pass counted about a
# million markers. So every signal wire goes, and the guides stay.
foreach net [[ord::get_db_block] getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# The router's passes are bounded: markers that no pass can clear (such as a macro pin
# beside its abutting neighbour) would otherwise hold it for all 64.
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1 \
  -droute_end_iter $::env(ECO_DRT_END_ITER)]
detailed_route {*}$drt_args
if { [repair_antennas] } {
  detailed_route {*}$drt_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
