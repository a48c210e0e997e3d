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
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "ECO: non-default rule taken off $ruled nets"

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

# A net whose pin has no access point stops the router with DRT-1231, also where the net
# was not changed (run 10's second round: an untouched scan-enable pin). Such a net loses
# its wires too, and the router runs again. The nets that the stopped attempt had routed
# so far keep its first-pass wires in the database, and the next attempt takes them as
# routed and never repairs them (run 12: 889 markers, the count at which the stopped
# attempt ended, left through 20 passes), so they lose their wires again as well.
proc route_with_retries { block drt_args } {
  set open_nets {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] == "NULL"
         && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend open_nets $net
    }
  }
  set attempts 0
  while { 1 } {
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$drt_args } message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    incr attempts
    if { [llength $pins] == 0 || $attempts > $::env(ECO_DRT_RETRIES) } {
      error "ECO: detailed route failed: $message"
    }
    set cleared 0
    foreach net $open_nets {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "ECO: $cleared nets routed by the stopped attempt lose their wires again"
    foreach {all pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
      set net [[$inst findITerm [string range $pin [expr { $slash + 1 }] end]] getNet]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      if { $net ni $open_nets } {
        lappend open_nets $net
      }
      puts "ECO: $pin has no access point, its net [$net getName] is routed again"
    }
  }
}

set start [clock seconds]
route_with_retries $block $drt_args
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
  route_with_retries $block $drt_args
}
if { [repair_antennas] } {
  route_with_retries $block $drt_args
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
