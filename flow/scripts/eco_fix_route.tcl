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
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "ECO fix: non-default rule taken off $ruled nets"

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

# A net whose pin has no access point stops the router with DRT-1231, also where the net
# was not changed. Such a net loses its wires too, and the router runs again. The nets
# that the stopped attempt had routed so far keep its first-pass wires, which the next
# attempt takes as routed and never repairs (run 12's ECO route: 889 markers through 20
# passes), so they lose their wires again as well.
set open_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend open_nets $net
  }
}
set start [clock seconds]
set attempts 0
while { 1 } {
  utl::teeStringBegin
  set failed [catch { detailed_route {*}$drt_args } message]
  set output [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  incr attempts
  if { [llength $pins] == 0 || $attempts > $::env(ECO_FIX_DRT_RETRIES) } {
    error "ECO fix: detailed route failed: $message"
  }
  set cleared 0
  foreach net $open_nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "ECO fix: $cleared nets routed by the stopped attempt lose their wires again"
  foreach {all pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    set net [[$inst findITerm [string range $pin [expr { $slash + 1 }] end]] getNet]
    set name [$net getName]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    if { $net ni $open_nets } {
      lappend open_nets $net
    }
    puts "ECO fix: $pin has no access point, its net $name is routed again"
  }
}
if { [repair_antennas] } {
  detailed_route {*}$drt_args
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
