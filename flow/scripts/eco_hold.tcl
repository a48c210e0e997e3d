# Hold ECO on the routed database (stage 5_4_eco).
#
# The clock tree stage repairs hold with estimated wires; after global route the tree's
# branch nets over the snapshot strip are slower than estimated, and the stock hold
# repair at global route did not converge, so the remaining hold misses are fixed here,
# on the routed database, with parasitics extracted from its wires:
#   1. extract parasitics and annotate both corners (WC and BC) with them;
#   2. in passes, put one delay cell in front of each endpoint whose hold slack is
#      under ECO_HOLD_MARGIN, where its setup slack leaves room for the cell;
#   3. legalise the new cells only (every other instance is locked meanwhile);
#   4. global route of the touched nets, whose wires are destroyed.
# Reads 5_3_fillcell.odb and 5_1_grt.sdc and writes 5_4_eco_placed.odb; eco_route.tcl then
# routes it in a session of its own, since extracted parasitics and the detailed router
# together passed the flow's 16 GB ceiling. With ECO_TRIAL set, it reads the global-route
# database instead, takes estimated parasitics and writes nothing (a trial of steps 2-4).

source $::env(SCRIPTS_DIR)/load.tcl
set trial [expr { [info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL) != "" }]
if { $trial } {
  load_design 5_1_grt.odb 5_1_grt.sdc
} else {
  load_design 5_3_fillcell.odb 5_1_grt.sdc
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)
set setup_keep $::env(ECO_SETUP_KEEP)
set max_passes $::env(ECO_HOLD_PASSES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]

proc eco_log { fh text } {
  puts $text
  puts $fh $text
  flush $fh
}

proc eco_extract { spef } {
  global trial
  if { $trial } {
    estimate_parasitics -global_routing
    return
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner { WC BC } {
    read_spef -corner $corner $spef
  }
}

proc eco_summary { fh label } {
  foreach corner { WC BC } {
    eco_log $fh [format "%s %s: setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps" \
      $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# Estimated hold gain at BC and setup cost at WC of each delay cell (HB2xp67 in front of
# a scan input at global route gave 20.6 ps and cost 31.2 ps). The passes correct for
# the estimate: an endpoint still short after one cell gets another in the next pass.
set delay_cells { HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L }
array set hold_gain { HB1xp67_ASAP7_75t_L 10.0 HB2xp67_ASAP7_75t_L 20.0 HB3xp67_ASAP7_75t_L 30.0 HB4xp67_ASAP7_75t_L 40.0 }
array set setup_cost { HB1xp67_ASAP7_75t_L 16.0 HB2xp67_ASAP7_75t_L 32.0 HB3xp67_ASAP7_75t_L 48.0 HB4xp67_ASAP7_75t_L 64.0 }

if { !$trial } {
  define_process_corner -ext_model_index 0 X
}
eco_extract $spef
eco_summary $report "routed"

# the detailed placer's grid must exist before insert_buffer legalises a cell
remove_fillers
check_placement
global_route -start_incremental

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

set inserted 0
set skipped [dict create]
for { set pass 1 } { $pass <= $max_passes } { incr pass } {
  set paths [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max [expr { $margin - 0.05 }]]
  # path ends do not outlive a netlist change: take the endpoint names first
  set names {}
  foreach path $paths {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  set count 0
  foreach name $names {
    if { [dict exists $skipped $name] } {
      continue
    }
    if { [string first "/" $name] < 0 } {
      dict set skipped $name "output port"
      continue
    }
    set pin [get_pins $name]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set need [expr { $margin - $hold }]
    # the smallest cell that covers the need, else the largest that setup allows
    set cell ""
    foreach candidate $delay_cells {
      if { $setup - $setup_cost($candidate) < $setup_keep } {
        break
      }
      set cell $candidate
      if { $hold_gain($candidate) >= $need } {
        break
      }
    }
    if { $cell == "" } {
      dict set skipped $name [format "setup slack %.1f ps leaves no room (hold %.1f ps)" $setup $hold]
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -buffer_name eco_hold_buf -net_name eco_hold_net
    incr count
    incr inserted
  }
  eco_log $report "pass $pass: $count delay cells put in front of [llength $names] endpoints under $margin ps"
  if { $count == 0 } {
    break
  }
  # new nets have no wires yet, so they are extracted as pin loads alone
  eco_extract $spef
}
foreach name [dict keys $skipped] {
  eco_log $report "left: $name: [dict get $skipped $name]"
}
eco_log $report "delay cells inserted: $inserted"

# legalise the new cells only
set held {}
foreach inst [$block getInsts] {
  if { [dict exists $existing [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# every net on a new cell lost or gained a pin: its wires go, and it is routed again
set touched [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $existing [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
eco_log $report "nets to reroute: [dict size $touched]"
if { !$trial } {
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# the new nets' guides must be in the database for the routing session
set guided 0
dict for {name net} $touched {
  if { [llength [$net getGuides]] > 0 } {
    incr guided
  }
}
eco_log $report "rerouted nets with global-route guides: $guided of [dict size $touched]"
if { !$trial && $guided != [dict size $touched] } {
  error "ECO: [expr { [dict size $touched] - $guided }] touched nets have no global-route guides"
}

estimate_parasitics -global_routing
eco_summary $report "after insertion (global-route parasitics on all nets)"
close $report
if { !$trial } {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
}
