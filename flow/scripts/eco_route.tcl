# Routing session of the ECO (stage 5_4_eco): detailed route from the guides that
# eco_repair.tcl left, antennas and fill. Reads 5_4_eco_placed.odb, writes 5_4_eco.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Every signal wire goes and every guide stays, so this is a full detailed route. The
# router takes a net with wires as routed and routes only the others in its first three
# passes, but with the ECO's cells in place that left about 1.5 million markers after the
# first pass on run 9's database (40 nets without wires and no new cell: a few thousand).
set block [ord::get_db_block]
set unguided 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  if { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unguided
  }
}
if { $unguided > 0 } {
  error "ECO: $unguided nets have no global-route guides"
}

# The router's passes are bounded: markers that no pass can clear would otherwise hold it
# for all 64.
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1 \
  -droute_end_iter $::env(ECO_DRT_END_ITER)]
set start [clock seconds]
detailed_route {*}$drt_args
if { [repair_antennas] } {
  detailed_route {*}$drt_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}
set markers 0
if { [file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt] } {
  set drc [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if { [string match "*violation type*" $line] } {
      incr markers
    }
  }
  close $drc
}
puts "ECO: $markers routing markers left"
puts [format "ECO: routing took %.1f min" [expr { ([clock seconds] - $start) / 60.0 }]]

filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
