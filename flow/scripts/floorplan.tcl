set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The outline is an L given as a polygon, so the notch must carry no rows and be blocked
# on every routing layer. Stop here if this OpenROAD fell back to a rectangle.
set die [$block getDieArea]
set notch_blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getType] == "ROUTING" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } {
    lappend notch_blocked [[$box getTechLayer] getName]
  }
}
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] == "ROUTING" } {
    lappend routing_layers [$layer getName]
  }
}
set open_layers {}
foreach layer_name $routing_layers {
  if { [lsearch -exact $notch_blocked $layer_name] < 0 } {
    lappend open_layers $layer_name
  }
}
if { [llength $open_layers] > 0 } {
  utl::error FLW 931 "the notch is not obstructed on $open_layers"
}

set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + double([$box dx]) * [$box dy] / $dbu / $dbu }]
}
utl::info FLW 932 [format "core of the L: %.0f um2 in %d rows" $row_area [llength [$block getRows]]]

source [file dirname [info script]]/scan_swap.tcl
