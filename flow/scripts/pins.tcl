set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# outline and the inner corner of the notch
set outline $::env(DIE_AREA)
set xs {}
set ys {}
foreach {x y} $outline {
  lappend xs $x
  lappend ys $y
}
set die_width [tcl::mathfunc::max {*}$xs]
set die_height [tcl::mathfunc::max {*}$ys]
foreach {x y} $outline {
  if { $x > 0 && $x < $die_width && $y > 0 && $y < $die_height } {
    set notch_x $x
    set notch_y $y
  }
}
if { ![info exists notch_x] } {
  utl::error FLW 901 "DIE_AREA has no inner corner, so the outline is not an L"
}

# centroid of the L, for the clock pin
set box_area [expr { $die_width * $die_height }]
set notch_area [expr { ($die_width - $notch_x) * ($die_height - $notch_y) }]
set centroid_x [expr { ($box_area * $die_width / 2.0
  - $notch_area * ($die_width + $notch_x) / 2.0) / ($box_area - $notch_area) }]

# hooks are sourced inside a procedure, so the procedures below share this one globally
set ::pin_depth 0.4

proc track_position { layer_name position } {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if { [$layer getDirection] == "HORIZONTAL" } {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index [expr { round(($position * $dbu - $origin) / double($step)) }]
  return [expr { ($origin + $index * $step) / double($dbu) }]
}

# spread pins evenly from one end of an edge segment to the other, alternating layers;
# edge is "x VALUE" for a vertical edge or "y VALUE" for a horizontal one, and the pin
# body lies on the side given by inward (+1 or -1)
proc place_group { pins layers edge inward from to } {
  lassign $edge axis coordinate
  set count [llength $pins]
  set step [expr { $count > 1 ? ($to - $from) / double($count - 1) : 0 }]
  set depth_center [expr { $coordinate + $inward * $::pin_depth / 2.0 }]
  for { set i 0 } { $i < $count } { incr i } {
    set layer [lindex $layers [expr { $i % [llength $layers] }]]
    set width [expr { [[[[ord::get_db] getTech] findLayer $layer] getWidth] / 1000.0 }]
    set along [track_position $layer [expr { $from + $i * $step }]]
    if { $axis == "x" } {
      set location [list $depth_center $along]
      set size [list $::pin_depth $width]
    } else {
      set location [list $along $depth_center]
      set size [list $width $::pin_depth]
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location -pin_size $size
  }
}

proc port_names { pattern } {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

proc interface_pins { prefix } {
  set controls [port_names "${prefix}_valid ${prefix}_ready"]
  return [concat $controls [port_names "${prefix}_data* ${prefix}_header*"]]
}

set side_layers {M4 M6}
set south_layers {M5}
set corner_clearance 4.0

# update lanes on the west edge, lane 0 in the upper half
set middle [expr { $die_height / 2.0 }]
place_group [interface_pins upd0] $side_layers {x 0} +1 \
  [expr { $middle + $corner_clearance }] [expr { $die_height - $corner_clearance }]
place_group [interface_pins upd1] $side_layers {x 0} +1 \
  [expr { $middle - $corner_clearance }] $corner_clearance

# snapshot stream on the east edge below the notch
place_group [interface_pins snap] $side_layers [list x $die_width] -1 \
  $corner_clearance [expr { $notch_y - $corner_clearance }]

# tick and time on the notch's inner edges, starting at the inner corner
set timestamp_pins [concat [port_names ts_tick] [port_names ts_time*]]
set split [expr { [llength $timestamp_pins] / 2 }]
set horizontal_pins [lrange $timestamp_pins 0 $split]
set vertical_pins [lrange $timestamp_pins [expr { $split + 1 }] end]
set pin_step 0.5
place_group $horizontal_pins $south_layers [list y $notch_y] -1 \
  [expr { $notch_x + 2.0 }] [expr { $notch_x + 2.0 + $pin_step * [llength $horizontal_pins] }]
place_group $vertical_pins $side_layers [list x $notch_x] -1 \
  [expr { $notch_y + 2.0 }] [expr { $notch_y + 2.0 + $pin_step * [llength $vertical_pins] }]

# register port and its clock and reset below the control logic west of the inner corner
set register_pins [concat [port_names "reg_req reg_write reg_ack"] \
  [port_names "reg_addr* reg_wdata* reg_rdata*"] [port_names "reg_clk reg_rst_n"]]
place_group $register_pins $south_layers {y 0} +1 \
  [expr { $notch_x - 22.0 }] [expr { $notch_x + 6.0 }]

# main clock and reset at the centroid of the L, so the tree starts from its middle
place_group [port_names "clk rst_n"] $south_layers {y 0} +1 $centroid_x [expr { $centroid_x + 1.0 }]

# scan below the channel of lane 1
set scan_pins [concat [port_names scan_en] [port_names scan_in*] [port_names scan_out*]]
set scan_center [expr { $notch_x / 2.0 }]
place_group $scan_pins $south_layers {y 0} +1 \
  [expr { $scan_center - 12.0 }] [expr { $scan_center + 12.0 }]

# every port must have been placed by one of the groups above
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] == "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 902 "ports without a place: [lrange $unplaced 0 9]"
}
