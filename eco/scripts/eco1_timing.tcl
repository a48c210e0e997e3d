# Timing of the routed ECO database with its extracted parasitics, at WC for setup and BC
# for hold. The changed paths (through the new cells and into the changed registers) must
# keep ECO1_SETUP_MARGIN and ECO1_HOLD_MARGIN (ps); the block as a whole, whose worst paths
# are the base's, must keep the setup margin and ECO1_BLOCK_HOLD_MARGIN, sign-off's hold bar.
# A margin missed stops the stage, since this ECO has no repair step unless timing asks for one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_2_route.odb eco1_0_start.sdc
set_propagated_clock [all_clocks]
foreach corner { WC BC } {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco1_2_route.spef
}

set report [open $::env(ECO1_REPORTS)/eco1_3_timing.rpt w]
set setup [sta::worst_slack -max -corner WC]
set hold [sta::worst_slack -min -corner BC]
puts $report [format "worst setup slack at WC: %.1f ps" $setup]
puts $report [format "worst hold slack at BC: %.1f ps" $hold]

# the changed registers and the new cells
set pins {}
foreach inst [get_cells -quiet eco1_cell_*] {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    lappend pins $pin
  }
}
source $::env(ECO1_PATCH)
set ends {}
dict for {point ref} $eco1_targets {
  set slash [string last / $point]
  set cell [get_cells [string map {[ \\[ ] \\]} [string range $point 0 [expr { $slash - 1 }]]]]
  lappend ends [get_pins -of_objects $cell -filter "name == [string range $point [expr { $slash + 1 }] end]"]
}
puts $report "new cells: [llength [get_cells -quiet eco1_cell_*]], changed register inputs: [llength $ends]"
set worst_setup 1e9
set worst_hold 1e9
foreach pin $ends {
  set worst_setup [expr { min($worst_setup, [get_property $pin slack_max]) }]
  set worst_hold [expr { min($worst_hold, [get_property $pin slack_min]) }]
}
foreach pin $pins {
  set worst_setup [expr { min($worst_setup, [get_property $pin slack_max]) }]
  set worst_hold [expr { min($worst_hold, [get_property $pin slack_min]) }]
}
puts $report [format "changed paths: worst setup %.1f ps (WC), worst hold %.1f ps (BC)" $worst_setup $worst_hold]
close $report

report_checks -path_delay max -corner WC -through [lindex $pins 0] -format full_clock_expanded -digits 1 \
  > $::env(ECO1_REPORTS)/eco1_3_setup_path.rpt
report_checks -path_delay max -corner WC -to $ends -group_path_count 3 -format full_clock_expanded -digits 1 \
  >> $::env(ECO1_REPORTS)/eco1_3_setup_path.rpt
report_checks -path_delay min -corner BC -to $ends -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $::env(ECO1_REPORTS)/eco1_3_hold_path.rpt
puts [read [open $::env(ECO1_REPORTS)/eco1_3_timing.rpt]]

if { $worst_setup < $::env(ECO1_SETUP_MARGIN) || $worst_hold < $::env(ECO1_HOLD_MARGIN) } {
  error [format "ECO1: changed paths at %.1f ps of setup (WC) and %.1f ps of hold (BC), below the margins of %s and %s ps" \
    $worst_setup $worst_hold $::env(ECO1_SETUP_MARGIN) $::env(ECO1_HOLD_MARGIN)]
}
if { $setup < $::env(ECO1_SETUP_MARGIN) || $hold < $::env(ECO1_BLOCK_HOLD_MARGIN) } {
  error [format "ECO1: block at %.1f ps of setup (WC) and %.1f ps of hold (BC), below %s and %s ps" \
    $setup $hold $::env(ECO1_SETUP_MARGIN) $::env(ECO1_BLOCK_HOLD_MARGIN)]
}
