# Only the nets whose pins changed have lost their wires. A marker left over stops the
# stage with the markers listed, since a route of the whole block would no longer be an ECO.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_patched.odb eco_0_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# The tree's nets carry the double-spacing rule, which their routed pin access on M1 and
# M2 does not meet beside the rails (the base's ECO routes took it off as well).
set ruled 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" } {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "ECO: non-default rule taken off $ruled nets"

# A pin without an access point stops the router with DRT-1231, also on a net that was
# not changed, and a second attempt in the same session starts from the stopped one's
# state. So the pin goes on a list and the session ends; the stage then starts a new
# session, in which the nets of every listed pin lose their wires before the router runs.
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

# nets of pins that stopped an earlier session
set retry_file $::env(RESULTS_DIR)/eco_2_route_retry.txt
set rerouted {}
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
    lappend rerouted [$net getName]
    puts "ECO: $pin stopped an earlier session, its net [$net getName] is routed again"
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
puts "ECO: $unrouted nets to route ([llength [lsort -unique $rerouted]] of them after DRT-1231), the others keep their wires"

set rpt $::env(ECO_REPORTS)/route_drc.rpt
file delete -force $rpt
set drt_args [list -output_drc $rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1 \
  -droute_end_iter $::env(ECO_DRT_END_ITER)]

set start [clock seconds]
route_or_stop $drt_args $retry_file
if { [repair_antennas] } {
  route_or_stop $drt_args $retry_file
}
check_antennas -report_file $::env(ECO_REPORTS)/route_antennas.log
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}

set markers {}
if { [file exists $rpt] } {
  set drc [open $rpt]
  foreach line [split [read $drc] "\n"] {
    if { [string match "*violation type*" $line] } {
      lappend markers $line
    }
  }
  close $drc
}
puts "ECO: [llength $markers] routing markers left"
puts [format "ECO: routing took %.1f min" [expr { ([clock seconds] - $start) / 60.0 }]]
if { [llength $markers] > 0 } {
  foreach line $markers {
    puts "ECO: marker $line"
  }
  error "ECO: [llength $markers] routing markers left after detailed route (listed in $rpt)"
}

orfs_write_db $::env(RESULTS_DIR)/eco_2_route.odb
