# Repair on the routed database (stage 5_4_eco), with the parasitics that eco_extract.tcl
# extracted from its wires in a session of its own: data slew and capacitance, setup, then
# hold with the delay cells. Reads 5_3_fillcell.odb and writes 5_4_eco_placed.odb, in
# which the nets that changed have lost their wires and have new guides, and every other
# net keeps its wires. eco_route.tcl routes them in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
# load_design leaves the don't-use list to the stage scripts, and without it repair_design
# buffered long wires with the HB1xp67 delay cell (four cells in run 10, three of them
# over the capacitance limit and behind the data slew misses)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]

proc eco_log { fh text } {
  puts $text
  puts $fh $text
  flush $fh
}

proc eco_summary { fh label } {
  foreach corner { WC BC } {
    eco_log $fh [format "%s %s: setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps" \
      $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  # the fanout count crashes this OpenSTA (CheckFanouts::check), and no fanout limit is set
  eco_log $fh [format "%s: slew violations %d, capacitance violations %d" \
    $label [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# what each signal net connects, and where, to find the nets that the repair changed
proc net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# extracted parasitics (eco_extract.tcl), read for each corner on its own
foreach corner { WC BC } {
  read_spef -corner $corner $spef
}
eco_summary $report "routed"
set setup_before [sta::worst_slack -max -corner WC]

# clock trunk nets
# The trunk nets' slew is set by their wires' resistance: on run 20's routed database the
# worst reached 122.7 ps at TT into BUFx24 leaves and clock gates, 45 to 135 um across
# (run 23: 146.7 ps). Twice the width and spacing on M4 to M7 lowered it in a probe on the
# extracted wires, but the router could not route such wires: from the tree stage on (run
# 21) it converged too slowly, and on the 19 nets of run 23's routed ECO it left 249
# RECTONLY markers after 20 passes, where the wide wires on M4 and M5 met the vias. So
# each trunk net (a clock net with no register among its loads) whose worst load pin
# passes ECO_TRUNK_SLEW ps at WC on the extracted wires gets a repeater halfway to its
# far loads, which it then drives, as the second round does for long data nets
# (eco_fix.tcl); the wire's own delay and slew grow with the square of its length.
set trunk_slew $::env(ECO_TRUNK_SLEW)
set trunk_master [lindex [get_lib_cells BUFx16f_ASAP7_75t_L] 0]
set trunk_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [$net getFirstOutput] == "NULL" } {
    continue
  }
  set registers 0
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isSequential] && ![string match ICG* [$master getName]] } {
      incr registers
    }
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  if { $registers == 0 && $worst > $trunk_slew } {
    lappend trunk_nets [list [$net getName] $worst]
  }
}
set trunk_nets [lsort -index 0 $trunk_nets]
eco_log $report "clock trunk nets over $trunk_slew ps at WC: [llength $trunk_nets]"

proc split_trunk_net { block name master index } {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  set farthest 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    set farthest [expr { max($farthest, $distance) }]
    lappend loads [list $iterm $x $y $distance]
  }
  set far_pins {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load iterm x y distance
    if { $distance > $farthest / 2 } {
      lappend far_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      incr sum_x $x
      incr sum_y $y
    }
  }
  set far [llength $far_pins]
  set x [expr { ($driver_x + $sum_x / $far) / 2 }]
  set y [expr { ($driver_y + $sum_y / $far) / 2 }]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $master -net [get_nets $name] -load_pins $far_pins \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name "trunk_split_$index" -net_name "trunk_split_net_$index"
  return [format "%d of %d loads behind trunk_split_%d, %.1f um from the driver to the farthest" \
    $far [llength $loads] $index [expr { double($farthest) / $dbu }]]
}

set before [net_signatures $block]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

set index 0
foreach row $trunk_nets {
  lassign $row name worst
  set text [split_trunk_net $block $name $trunk_master $index]
  eco_log $report [format "clock trunk net %s: worst load pin %.1f ps at WC, %s" $name $worst $text]
  incr index
}
eco_summary $report "after the trunk repeaters (their nets without wires)"

# data slew and capacitance
# The routed long nets across the snapshot strip break the 320 ps slew limit at SS (run 9:
# 36 pins), and nothing after global route repaired them.
repair_design -slew_margin 10 -cap_margin 10 -verbose
eco_summary $report "after slew repair"

# setup
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
eco_summary $report "after setup repair"

# hold, with the delay cells that the tree stage frees as well
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose
eco_summary $report "after hold repair"

# the ECO gives no setup back: new nets count only their pin loads until they are routed,
# so the check is repeated on the routed result in the final stage
set setup_after [sta::worst_slack -max -corner WC]
if { $setup_after < 0 && $setup_after < $setup_before - 0.5 } {
  error [format "ECO: setup at WC went from %.1f to %.1f ps" $setup_before $setup_after]
}

# legalise new and resized cells only
set added 0
set resized 0
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $existing $name] } {
    incr added
    continue
  }
  if { [dict get $existing $name] != [[$inst getMaster] getName] } {
    incr resized
    continue
  }
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_log $report "cells added $added, resized $resized"

# every net whose pins changed loses its wires and is routed again
set after [net_signatures $block]
set touched 0
dict for {name pins} $after {
  if { [dict exists $before $name] && [dict get $before $name] == $pins } {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr touched
}
eco_log $report "nets to route again: $touched"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set unguided 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
       && [llength [$net getGuides]] == 0 } {
    incr unguided
  }
}
if { $unguided > 0 } {
  error "ECO: $unguided nets without wires have no global-route guides"
}

estimate_parasitics -global_routing
eco_summary $report "after the ECO (global-route parasitics on every net)"
close $report
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
