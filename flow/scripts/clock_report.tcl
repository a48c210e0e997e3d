# Register clock latency of one corner: mean, spread, gated against ungated registers.
# Run in the ORFS run target with CLOCK_REPORT_DATABASE, CLOCK_REPORT_CORNER (WC or BC)
# and CLOCK_REPORT_PARASITICS: a SPEF file, or "placement" for the estimate that the tree
# stage's repair uses. Run with CORNERS set to that corner alone, since several mix
# their latencies.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_REPORT_DATABASE) 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set corner $::env(CLOCK_REPORT_CORNER)
set parasitics $::env(CLOCK_REPORT_PARASITICS)
if { $parasitics == "placement" } {
  estimate_parasitics -placement
} else {
  read_spef -corner $corner $parasitics
}

proc gated { iterm } {
  set net [$iterm getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if { [string match ICG* [$master getName]] } {
      return 1
    }
    if { ![string match BUF* [$master getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

foreach kind { all gated ungated macro } {
  set sum($kind) 0.0
  set count($kind) 0
  set low($kind) 1e9
  set high($kind) -1e9
}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set arrival [get_property $pin arrival_max_rise]
  if { [[[$iterm getInst] getMaster] isBlock] } {
    set kinds { macro }
  } elseif { [gated $iterm] } {
    set kinds { all gated }
  } else {
    set kinds { all ungated }
  }
  foreach kind $kinds {
    set sum($kind) [expr { $sum($kind) + $arrival }]
    incr count($kind)
    set low($kind) [expr { min($low($kind), $arrival) }]
    set high($kind) [expr { max($high($kind), $arrival) }]
  }
}
foreach kind { all gated ungated macro } {
  if { $count($kind) == 0 } {
    error "clock report: no $kind clock pins"
  }
  puts [format "clock %s %s %s: %d pins, latency mean %.1f, min %.1f, max %.1f ps" \
    $corner [file tail $parasitics] $kind $count($kind) [expr { $sum($kind) / $count($kind) }] \
    $low($kind) $high($kind)]
}
