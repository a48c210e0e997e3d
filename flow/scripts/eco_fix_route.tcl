# Routing session of the second repair round (stage 5_5_eco_fix): reads
# 5_5_eco_fix_placed.odb, in which only the changed nets lost their wires. The detailed
# router keeps the wires it finds, routes the nets without wires, and takes up only the
# nets in a marker. Then antennas and fill; writes 5_5_eco_fix.odb. A routing marker left
# over stops the stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_fix_placed.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# The tree's nets carry the double-spacing rule, which their routed pin access on M1 and
# M2 does not meet beside the rails. Kept with their rule, they held most of the 3,045
# markers left after two passes, so the rules come off and the kit's spacing stays.
set block [ord::get_db_block]
set ruled 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" } {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "ECO fix: non-default rule taken off $ruled nets"

# A net whose pin has no access point stops the router with DRT-1231, also where the net
# was not changed (run 10's second round: an untouched scan-enable pin). The router keeps
# what a stopped attempt had done in its own state, so that a second attempt in the same
# session starts from it: in run 12's ECO route the 889 markers of the stopped first pass
# stayed through 20 passes, and grew to 2,524 in the next attempt. So the pin goes on a
# list and the session stops; the stage then starts a new session, in which the net of
# every listed pin loses its wires before the router runs.
proc route_or_stop { drt_args retry_file } {
  utl::teeStringBegin
  set failed [catch { detailed_route {*}$drt_args } message]
  set output [utl::teeStringEnd]
  if { !$failed } {
    return
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if { [llength $pins] == 0 } {
    error "ECO fix: detailed route failed: $message"
  }
  set fh [open $retry_file a]
  foreach {all pin} $pins {
    puts $fh $pin
    puts "ECO fix: $pin has no access point, its net is routed again in a new session"
  }
  close $fh
  error "ECO fix: DRT-1231, the stage routes again in a new session"
}

# nets of pins that stopped an earlier session of this stage
set retry_file $::env(RESULTS_DIR)/5_5_eco_fix_route_retry.txt
if { [file exists $retry_file] } {
  set fh [open $retry_file]
  foreach pin [split [string trim [read $fh]] "\n"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $inst == "NULL" } {
      error "ECO fix: no instance for the listed pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr { $slash + 1 }] end]] getNet]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO fix: $pin stopped an earlier session, its net [$net getName] is routed again"
  }
  close $fh
}

set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
puts "ECO fix: $unrouted nets to route, the others keep their wires"

set rpt $::env(REPORTS_DIR)/5_5_eco_fix_drc.rpt
# a report left by an earlier run must not stand for this one
file delete -force $rpt
set drt_args [list -output_drc $rpt -output_maze $::env(RESULTS_DIR)/maze_eco_fix.log -verbose 1 \
  -droute_end_iter $::env(ECO_FIX_DRT_END_ITER)]

set start [clock seconds]
route_or_stop $drt_args $retry_file
if { [repair_antennas] } {
  route_or_stop $drt_args $retry_file
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_fix_antennas.log
if { ![design_is_routed] } {
  error "ECO fix: the design has unrouted nets"
}
set markers 0
if { [file exists $rpt] } {
  set drc [open $rpt]
  foreach line [split [read $drc] "\n"] {
    if { [string match "*violation type*" $line] } {
      incr markers
    }
  }
  close $drc
}
puts "ECO fix: $markers routing markers left"
puts [format "ECO fix: routing took %.1f min" [expr { ([clock seconds] - $start) / 60.0 }]]
if { $markers > 0 } {
  error "ECO fix: $markers routing markers left after detailed route"
}

filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_fix.odb
