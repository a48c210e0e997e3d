# Share of the routing tracks that the straps take, on a cut across the whole grid: a
# track is lost when it passes within a strap's half width, the wide-metal spacing and
# half a wire of the strap's centre line.
proc strap_share { layer_name } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set core [$block getCoreArea]
  set inset [$block getDbUnitsPerMicron]
  if { [$layer getDirection] == "HORIZONTAL" } {
    lassign [$grid getGridPatternY 0] origin count step
    set cut [expr { [$core xMin] + $inset }]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set cut [expr { [$core yMin] + $inset }]
  }
  set wide_spacing [expr { round(0.072 * [$block getDbUnitsPerMicron]) }]
  set reach [expr { $wide_spacing + [$layer getWidth] / 2 }]
  set lost {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] != $layer_name } {
          continue
        }
        if { [$layer getDirection] == "HORIZONTAL" } {
          if { [$box xMin] > $cut || [$box xMax] < $cut } {
            continue
          }
          set low [$box yMin]
          set high [$box yMax]
        } else {
          if { [$box yMin] > $cut || [$box yMax] < $cut } {
            continue
          }
          set low [$box xMin]
          set high [$box xMax]
        }
        set first [expr { int(ceil(($low - $reach - $origin) / double($step))) }]
        set last [expr { int(floor(($high + $reach - $origin) / double($step))) }]
        for { set track $first } { $track <= $last } { incr track } {
          dict set lost $track 1
        }
      }
    }
  }
  return [expr { 100.0 * [dict size $lost] / $count }]
}

foreach layer_name {M6 M7} {
  set share [strap_share $layer_name]
  utl::info FLW 921 [format "straps take %.1f%% of the %s tracks" $share $layer_name]
  if { $share > 25.0 } {
    utl::error FLW 922 "straps on $layer_name exceed 25% of the tracks"
  }
}

# Every supply shape, the macros' pins too, must reach the M7 straps. In run 8 the macro
# grid left out the mirrored macros, and only the final stage's report found it (PSM-0069).
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
