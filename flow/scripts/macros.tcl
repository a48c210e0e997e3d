set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core box and the inner corner of the notch
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
set die_width [expr { [[$block getDieArea] xMax] / double($dbu) }]
set die_height [expr { [[$block getDieArea] yMax] / double($dbu) }]
foreach {x y} $::env(DIE_AREA) {
  if { $x > 0 && $x < $die_width && $y > 0 && $y < $die_height } {
    set notch_x $x
  }
}

# Macros go on the site grid in x and on a 2.16 um grid in y, the least common multiple
# of the row height (0.27) and the M4 pitch (0.048), so every macro pin lies on an M4 track.
set ::site_width [expr { [[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu) }]
set ::y_grid 2.16
set ::core_left $core_left

proc snap { value origin grid } {
  return [expr { $origin + floor(($value - $origin) / $grid + 0.5) * $grid }]
}

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return $found
}

# y_origin 1.08 serves macros mirrored about the x axis, whose pins then lie on M4 tracks
# at an odd multiple of 1.08 um (four rows and 22.5 M4 pitches from the grid)
proc place_at { inst x y orientation { y_origin 0.0 } } {
  set x [snap $x $::core_left $::site_width]
  set y [snap $y $y_origin $::y_grid]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# live book: per lane a bid column (MY, pins east) and an ask column (R0, pins west)
# facing the lane channel; entry k of a lane holds side k/4, level k%4
set book_macros [macros_of fakeram7_128x64]
if { [llength $book_macros] != 16 } {
  utl::error FLW 911 "expected 16 fakeram7_128x64, found [llength $book_macros]"
}
set book_master [[lindex $book_macros 0] getMaster]
set book_width [expr { [$book_master getWidth] / double($dbu) }]
set book_height [expr { [$book_master getHeight] / double($dbu) }]

set ingress_width 22.0
set lane_channel 40.0
set bid_x [expr { $core_left + $ingress_width }]
set ask_x [expr { $bid_x + $book_width + $lane_channel }]
set middle [expr { ($core_bottom + $core_top) / 2.0 }]

# A column stacks four macros. Each macro's lowest signal pin (rd_out[0] on M4) lies 48 nm
# above its lower edge, nearer to an abutting neighbour's M4 obstruction than the spacing
# rule allows, so abutted, each joint left one spacing marker that no routing pass could
# clear (run 7: 12 markers). The levels are therefore set 1.08 um apart, and levels 1 and
# 3 are mirrored about the x axis, which keeps their pins on M4 tracks and their edges on
# the row grid at that offset.
set book_gap [expr { $::y_grid / 2.0 }]
set book_column [expr { 4 * $book_height + 3 * $book_gap }]

foreach inst $book_macros {
  set name [$inst getName]
  if { ![regexp {lane(\d+)} $name -> lane] || ![regexp {g_macro\\?\[(\d+)} $name -> entry] } {
    utl::error FLW 912 "cannot read lane and entry from $name"
  }
  set side [expr { $entry / 4 }]
  set level [expr { $entry % 4 }]

  # lane 0 in the upper half, lane 1 in the lower half, each column centred in its half
  if { $lane == 0 } {
    set column_bottom [expr { ($middle + $core_top) / 2.0 - $book_column / 2.0 }]
  } else {
    set column_bottom [expr { ($core_bottom + $middle) / 2.0 - $book_column / 2.0 }]
  }
  set column_bottom [expr { $::y_grid * ceil($column_bottom / $::y_grid) }]
  set y [expr { $column_bottom + $level * ($book_height + $book_gap) }]

  # levels 1 and 3 mirrored about the x axis: R0 becomes MX, MY becomes R180
  set y_origin [expr { $level % 2 ? $book_gap : 0.0 }]
  if { $side == 0 } {
    place_at $inst $bid_x $y [expr { $level % 2 ? "R180" : "MY" }] $y_origin
  } else {
    place_at $inst $ask_x $y [expr { $level % 2 ? "MX" : "R0" }] $y_origin
  }
}

# snapshot buffer: the strip below the notch, slice j of set A (MY) facing slice j of
# set B (R0) across the channel that holds the slice's write register and read mux
set snapshot_macros [macros_of fakeram_256x128]
if { [llength $snapshot_macros] != 8 } {
  utl::error FLW 913 "expected 8 fakeram_256x128, found [llength $snapshot_macros]"
}
set snapshot_width [expr { [[[lindex $snapshot_macros 0] getMaster] getWidth] / double($dbu) }]

set strip_x [expr { $notch_x + 7.0 }]
set pair_channel 14.0
set pair_gap 10.0
set pair_pitch [expr { 2 * $snapshot_width + $pair_channel + $pair_gap }]

foreach inst $snapshot_macros {
  set name [$inst getName]
  if { ![regexp {g_slice\\?\[(\d+)} $name -> slice] || ![regexp {u_ram_([ab])\y} $name -> set] } {
    utl::error FLW 914 "cannot read slice and set from $name"
  }
  set x [expr { $strip_x + $slice * $pair_pitch }]
  if { $set == "a" } {
    place_at $inst $x $core_bottom MY
  } else {
    place_at $inst [expr { $x + $snapshot_width + $pair_channel }] $core_bottom R0
  }
}
