# Second repair round on the routed database (stage 5_5_eco_fix), for the few points that
# the first round's full detailed route moved past their limits. Reads the routed ECO
# database (ECO_FIX_INPUT, 5_4_eco.odb) with the parasitics of eco_fix_extract.tcl, and
# makes only small, local changes, so that eco_fix_route.tcl can keep every other wire:
#   1. delay cells on paths that miss setup at WC by less than ECO_FIX_SETUP_MARGIN shrink
#      (HB4 to HB3, HB2 or HB1 in the same place) as far as hold at BC stays above
#      ECO_FIX_HOLD_MARGIN;
#   2. clock sinks whose pin slew at WC passes ECO_FIX_CLOCK_SLEW go to the nearest leaf
#      buffer of the same clock gate that is at most half as far, when its clock arrives
#      within ECO_FIX_CLOCK_SHIFT of the sink's clock now, or a register's own slacks take
#      the difference with the margins kept;
#      A register sink that no leaf can take gets a copy of its leaf buffer, placed at its
#      centre and driven from the leaf's input net;
#   3. data slew and capacitance, with long data nets split at their middle, then setup,
#      then hold, each repaired with the extracted parasitics, with at most
#      ECO_FIX_MAX_CELLS new cells in all.
# Writes 5_5_eco_fix_placed.odb, in which the nets that changed have lost their wires.
source $::env(SCRIPTS_DIR)/load.tcl
# The SDC is read again below, once the parasitics are in: the stage SDCs from the tree on
# (5_1_grt.sdc) fix each port budget's reference register as the tree stood then, and the
# ECO's trunk repeaters moved those registers against the mean arrival that sign-off counts
# from. The synthesis SDC has no reference pins, which OpenSTA cannot replace.
load_design $::env(ECO_FIX_INPUT) 1_synth.sdc
set_propagated_clock [all_clocks]
# load_design leaves the don't-use list to the stage scripts; without it repair_design
# buffered long wires with the HB1xp67 delay cell (six of its eight new buffers on run 10,
# one of them behind a 354 ps slew at SS after the route)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_slew $::env(ECO_FIX_CLOCK_SLEW)
set clock_shift $::env(ECO_FIX_CLOCK_SHIFT)
set setup_margin $::env(ECO_FIX_SETUP_MARGIN)
set hold_margin $::env(ECO_FIX_HOLD_MARGIN)
set max_cells $::env(ECO_FIX_MAX_CELLS)
set spef $::env(RESULTS_DIR)/5_5_eco_fix.spef
set report [open $::env(REPORTS_DIR)/5_5_eco_fix.rpt w]

proc fix_log { fh text } {
  puts $text
  puts $fh $text
  flush $fh
}

proc fix_summary { fh label } {
  foreach corner { WC BC } {
    fix_log $fh [format "%s %s: setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps" \
      $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  fix_log $fh [format "%s: slew violations %d, capacitance violations %d" \
    $label [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# what each signal net connects, and where, to find the nets that changed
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
    foreach bterm [$net getBTerms] {
      lappend pins "port/[$bterm getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc is_buffer_master { master } {
  return [regexp {^(BUF|HB)} [$master getName]]
}

# the first cell above a clock buffer that is not a buffer: a clock gate, or the clock port
proc clock_root { inst } {
  while { 1 } {
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      return [$inst getName]
    }
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return "port/[$net getName]"
    }
    set inst [$driver getInst]
    if { ![is_buffer_master [$inst getMaster]] } {
      return [$inst getName]
    }
  }
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc pin_arrival { name } {
  set pin [get_pins $name]
  return [expr { max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }]
}

# Whether a register's clock may move by shift ps: within ECO_FIX_CLOCK_SHIFT always, and
# beyond it for a register whose own slacks take the move with the margins kept (an earlier
# clock takes setup from the paths into it and hold from the paths out of it, a later one
# the reverse). The pins' slacks are the worst of both corners, and the shift is the slow
# corner's, the larger one.
proc clock_shift_fits { sink shift } {
  global clock_shift setup_margin hold_margin
  if { abs($shift) <= $clock_shift } {
    return 1
  }
  if { [regexp {^ICG} [[$sink getMaster] getName]] } {
    return 0
  }
  set in_setup 1e9
  set in_hold 1e9
  set out_setup 1e9
  set out_hold 1e9
  foreach iterm [$sink getITerms] {
    set name [[$iterm getMTerm] getName]
    if { [$iterm getNet] == "NULL" || [$iterm isSpecial] || $name in {CLK clk} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set pin [get_pins "[$sink getName]/$name"]
      set in_setup [expr { min($in_setup, [get_property $pin slack_max]) }]
      set in_hold [expr { min($in_hold, [get_property $pin slack_min]) }]
    } elseif { [$iterm isOutputSignal] } {
      set pin [get_pins "[$sink getName]/$name"]
      set out_setup [expr { min($out_setup, [get_property $pin slack_max]) }]
      set out_hold [expr { min($out_hold, [get_property $pin slack_min]) }]
    }
  }
  if { $shift < 0 } {
    return [expr { $in_setup >= -$shift + $setup_margin && $out_hold >= -$shift + $hold_margin }]
  }
  return [expr { $in_hold >= $shift + $hold_margin && $out_setup >= $shift + $setup_margin }]
}

# parasitics that eco_fix_extract.tcl extracted in a session of its own, read for each corner
foreach corner { WC BC } {
  read_spef -corner $corner $spef
}
# Port budgets from the mean clock arrival of this database at each corner, as sign-off
# reads them. On run 24's routed ECO the frozen reference register read input hold at BC
# about 10 ps better than the mean does (snap_ready: +9.0 against -0.9 ps).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
fix_summary $report "routed"
set setup_before [sta::worst_slack -max -corner WC]
set hold_before [sta::worst_slack -min -corner BC]

set before [net_signatures $block]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# 1. delay cells on paths that miss setup
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set shrunk 0
set shrunk_cells [dict create]
# the paths are read in full before any cell changes, since a change ends them
set candidates {}
foreach path [find_timing_paths -path_delay max -corner WC -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $setup_margin] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] } {
      continue
    }
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    if { $inst_name ni $candidates } {
      lappend candidates $inst_name
    }
  }
}
foreach inst_name $candidates {
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    continue
  }
  set master [[$inst getMaster] getName]
  set rank [lsearch $delay_cells $master]
  if { $rank <= 0 } {
    continue
  }
  # the smallest delay cell that leaves hold through it above the margin at every corner
  set kept $master
  for { set i 0 } { $i < $rank } { incr i } {
    replace_cell $inst_name [lindex $delay_cells $i]
    if { [get_property [get_pins $inst_name/Y] slack_min] >= $hold_margin } {
      set kept [lindex $delay_cells $i]
      break
    }
  }
  if { $kept == $master } {
    replace_cell $inst_name $master
    continue
  }
  incr shrunk
  dict set shrunk_cells $inst_name 1
  fix_log $report [format "delay cell %s: %s to %s, hold through it %.1f ps" $inst_name $master $kept \
    [get_property [get_pins $inst_name/Y] slack_min]]
}
fix_log $report "delay cells made smaller: $shrunk"
# 2. clock sinks far from their leaf buffer
# A moved sink's two clock nets keep their extracted parasitics until the slew repair
# below estimates them again, so this comes after the delay cells, which read setup.
# Leaf buffers are buffers that drive a register or clock gate clock pin. A sink whose pin
# slew passes the target moves to the nearest leaf buffer under the same clock gate.
set leaves [dict create]
foreach inst [$block getInsts] {
  if { ![is_buffer_master [$inst getMaster]] || ![string match clkbuf* [$inst getName]] } {
    continue
  }
  set output [$inst findITerm Y]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk} } {
      incr sinks
    }
  }
  if { $sinks > 0 } {
    dict lappend leaves [clock_root $inst] $inst
  }
}
set moved 0
set moves {}
set strays [dict create]
dict for {root members} $leaves {
  foreach leaf $members {
    set net [[$leaf findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK clk} } {
        continue
      }
      set sink [$iterm getInst]
      set pin_name "[$sink getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $pin_name] slew_max]
      if { $slew <= $clock_slew } {
        continue
      }
      set here [center $sink]
      set own [distance $here [center $leaf]]
      set sink_arrival [pin_arrival $pin_name]
      # the nearest other leaf whose output is at most half as far, and whose clock
      # arrives within the allowed shift of this sink's clock now
      set best ""
      set best_distance [expr { $own / 2 }]
      set nearest ""
      set nearest_distance $own
      foreach other $members {
        if { $other == $leaf } {
          continue
        }
        set d [distance $here [center $other]]
        if { $d < $nearest_distance } {
          set nearest $other
          set nearest_distance $d
        }
        if { $d < $best_distance && [clock_shift_fits $sink [expr { [pin_arrival [$other getName]/Y] - $sink_arrival }]] } {
          set best $other
          set best_distance $d
        }
      }
      if { $best == "" } {
        if { ![regexp {^ICG} [[$sink getMaster] getName]] } {
          dict lappend strays $leaf $iterm
        }
        set text "no other leaf nearer than [format %.1f [expr { double($own) / 2 / $dbu }]] um"
        if { $nearest != "" } {
          set text [format "nearest %s at %.1f um with its clock %.1f ps from this sink's" [$nearest getName] \
            [expr { double($nearest_distance) / $dbu }] [expr { [pin_arrival [$nearest getName]/Y] - $sink_arrival }]]
        }
        fix_log $report [format "clock sink %s: slew %.1f ps, %.1f um from %s under %s, stays: %s" \
          $pin_name $slew [expr { double($own) / $dbu }] [$leaf getName] $root $text]
        continue
      }
      lappend moves [list $iterm [[$best findITerm Y] getNet]]
      fix_log $report [format "clock sink %s: slew %.1f ps, %.1f um from %s, moves to %s at %.1f um" \
        $pin_name $slew [expr { double($own) / $dbu }] [$leaf getName] [$best getName] \
        [expr { double($best_distance) / $dbu }]]
    }
  }
}
# every move is chosen on the routed timing before any is made
foreach move $moves {
  lassign $move iterm target
  $iterm disconnect
  $iterm connect $target
  incr moved
}
fix_log $report "clock sinks moved to a nearer leaf: $moved"

# 2b. register clock sinks that no nearer leaf can take get a leaf of their own: a copy of
# their leaf buffer, placed at their centre and driven from the leaf's own input net, so
# that they stay at the leaf's level of the tree (one buffer of the same size, a shorter
# wire after it). Clock gates keep their place in the tree (the copy path's gates hang one
# level up on purpose, run 14's record), and the sign-off limit on clock-pin slew is held
# at the registers' clock pins.
set new_leaves 0
dict for {leaf iterms} $strays {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] cx cy
    incr x $cx
    incr y $cy
  }
  set count [llength $iterms]
  set x [expr { $x / $count }]
  set y [expr { $y / $count }]
  set master [$leaf getMaster]
  set name "clkbuf_eco_leaf_${new_leaves}"
  set inst [odb::dbInst_create $block $master $name]
  set width [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr { $x - $width / 2 }] [expr { $y - $height / 2 }]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_eco_leaf_${new_leaves}"]
  $net setSigType CLOCK
  [$inst findITerm A] connect [[$leaf findITerm A] getNet]
  [$inst findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  fix_log $report [format "new leaf %s (%s) beside %s at (%.1f, %.1f) um for %d sinks" $name \
    [$master getName] [$leaf getName] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $count]
  incr new_leaves
}
fix_log $report "new leaves for far register clock sinks: $new_leaves"

fix_summary $report "after the delay cells and clock sinks (moved sinks not yet estimated)"

# 3. slew and capacitance, setup, hold
set cells_before [llength [$block getInsts]]
repair_design -slew_margin 10 -cap_margin 10 -verbose
fix_summary $report "after slew repair"

# long data wires split at their middle
# repair_design cannot mend a slew that comes from the resistance of a long routed wire:
# with the extracted parasitics it counted such nets and changed nothing (release 1.2's
# place8747 drove eight loads over 80 um at 315.8 ps, SS). A data net with a load above
# ECO_FIX_DATA_SLEW at WC gets a buffer halfway to its far loads, which it then drives,
# since the wire's own delay grows with the square of its length.
set data_slew $::env(ECO_FIX_DATA_SLEW)
set split_master [lindex [get_lib_cells BUFx4f_ASAP7_75t_L] 0]
proc split_long_nets { block target master report } {
  global split_count
  set nets [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || ![$iterm isInputSignal] || [$net getSigType] != "SIGNAL" } {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { $pin != "" && [get_property $pin slew_max] > $target } {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach name [lsort [dict keys $nets]] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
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
      -buffer_name "slew_split_$split_count" -net_name "slew_split_net_$split_count"
    fix_log $report [format "long net %s: %d of %d loads behind slew_split_%d, %.1f um from the driver to the farthest" \
      $name $far [llength $loads] $split_count [expr { double($farthest) / $dbu }]]
    incr split_count
  }
}
set split_count 0
split_long_nets $block $data_slew $split_master $report
fix_summary $report "after long data nets were split"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
fix_summary $report "after setup repair"
unset_dont_use [get_lib_cells $delay_cells]
set cells_now [llength [$block getInsts]]
# the repair may insert one buffer more than the percentage gives (run 24: 298 for a room
# of 297), so one cell of the room is kept back
set room [expr { max(0, $max_cells - ($cells_now - $cells_before) - 1) }]
set percent [expr { 100.0 * $room / $cells_now }]
# The hold repair stops at the round's cell limit with RSZ-0060, which this OpenSTA
# raises as an error, after the buffers it inserted (run 24: 298 buffers behind trunk
# repeaters in the copy arbiter, worst hold slack +9.3 ps at BC against the 10 ps margin);
# the round then goes on with them, and the report shows the hold that is left.
# A new delay cell's nets have no wires yet, so its own load and the slew it gives its
# loads are read short: on run 24 an HB4 that the hold repair put behind the snap_ready
# port read 78 ps with +17.7 ps of setup left at WC, and 114 ps with -27.1 ps at SS once
# routed (the loads' slew added 18 ps more). The hold repair therefore keeps
# ECO_FIX_HOLD_SETUP_MARGIN of setup slack at WC on the paths that it delays.
set hold_setup_margin $::env(ECO_FIX_HOLD_SETUP_MARGIN)
if { [catch { repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin \
                -max_buffer_percent $percent -verbose } message] } {
  if { ![string match "*RSZ-0060*" $message] } {
    error $message
  }
  fix_log $report "hold repair stopped at the cell limit of the round ($max_cells cells)"
}
fix_summary $report "after hold repair"
split_long_nets $block $data_slew $split_master $report
fix_summary $report "after long data nets were split again"

set setup_after [sta::worst_slack -max -corner WC]
if { $setup_after < 0 && $setup_after < $setup_before - 0.5 } {
  error [format "ECO fix: setup at WC went from %.1f to %.1f ps" $setup_before $setup_after]
}
set added [expr { [llength [$block getInsts]] - $cells_before }]
if { $added > $max_cells } {
  error "ECO fix: $added cells added, more than the $max_cells allowed"
}

# legalise new and resized cells only; a smaller delay cell keeps its place
set resized 0
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $existing $name] } {
    continue
  }
  if { [dict get $existing $name] != [[$inst getMaster] getName] && ![dict exists $shrunk_cells $name] } {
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
fix_log $report "cells added $added, resized $resized, delay cells made smaller $shrunk, clock sinks moved $moved, new leaves $new_leaves"

# every net whose pins changed loses its wires and is routed again
set after [net_signatures $block]
set touched {}
dict for {name pins} $after {
  if { [dict exists $before $name] && [dict get $before $name] == $pins } {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend touched $name
}
fix_log $report "nets to route again: [llength $touched]"
foreach name [lsort $touched] {
  fix_log $report "  $name"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_fix.rpt

set unguided 0
foreach name $touched {
  set net [$block findNet $name]
  if { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unguided
  }
}
if { $unguided > 0 } {
  error "ECO fix: $unguided changed nets have no global-route guides"
}

close $report
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_fix_placed.odb
