# Routing session of the ECO (stage 5_4_eco): reads 5_4_eco_placed.odb, in which only the
# nets that eco_repair.tcl changed lost their wires. The detailed router keeps the wires it
# finds, routes the nets without wires from their new guides, and takes up only the nets
# in a marker. Should markers be left, every signal wire goes and the whole design is
# routed again from the guides, as the stage did before. Then antennas and fill; writes
# 5_4_eco.odb. A routing marker left over stops the stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# The tree's nets carry the double-spacing rule, which their routed pin access on M1 and
# M2 does not meet beside the rails: kept with the rule, such wires held about 3,000
# markers in the second round's route (eco_fix_route.tcl), so the rules come off and the
# kit's spacing stays.
set ruled 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" } {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "ECO: non-default rule taken off $ruled nets"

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
    error "ECO: detailed route failed: $message"
  }
  set fh [open $retry_file a]
  foreach {all pin} $pins {
    puts $fh $pin
    puts "ECO: $pin has no access point, its net is routed again in a new session"
  }
  close $fh
  error "ECO: DRT-1231, the stage routes again in a new session"
}

# nets of pins that stopped an earlier session of this stage
set retry_file $::env(RESULTS_DIR)/5_4_eco_route_retry.txt
if { [file exists $retry_file] } {
  set fh [open $retry_file]
  foreach pin [split [string trim [read $fh]] "\n"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $inst == "NULL" } {
      error "ECO: no instance for the listed pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr { $slash + 1 }] end]] getNet]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: $pin stopped an earlier session, its net [$net getName] is routed again"
  }
  close $fh
}

set unrouted 0
set unguided 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [llength [$net getGuides]] == 0 } {
    incr unguided
  }
  if { [$net getWire] == "NULL" } {
    incr unrouted
  }
}
if { $unguided > 0 } {
  error "ECO: $unguided nets have no global-route guides"
}
puts "ECO: $unrouted nets to route, the others keep their wires"

set rpt $::env(REPORTS_DIR)/5_4_eco_drc.rpt
# a report left by an earlier run must not stand for this one
file delete -force $rpt
set drt_args [list -output_drc $rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1 \
  -droute_end_iter $::env(ECO_DRT_END_ITER)]

proc count_markers { rpt } {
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
  return $markers
}

set start [clock seconds]
route_or_stop $drt_args $retry_file
set markers [count_markers $rpt]
puts "ECO: $markers routing markers left after routing the changed nets"
if { $markers > 0 } {
  # every signal wire goes and every guide stays: a full detailed route
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: all signal wires removed, full detailed route"
  route_or_stop $drt_args $retry_file
}
if { [repair_antennas] } {
  route_or_stop $drt_args $retry_file
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}
set markers [count_markers $rpt]
puts "ECO: $markers routing markers left"
puts [format "ECO: routing took %.1f min" [expr { ([clock seconds] - $start) / 60.0 }]]
if { $markers > 0 } {
  error "ECO: $markers routing markers left after detailed route"
}

filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
