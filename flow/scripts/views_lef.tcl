# Abstract of the routed block for the top level. write_abstract_lef gives the pins as
# they are, but its obstructions either follow the block's own shapes, which leaves gaps
# that the top could route through, or with -bloat_occupied_layers cover the whole
# bounding box, notch and pins included. The obstructions are therefore written here:
# every layer from M1 to M7 and its cuts over the L, nothing over the notch, and a
# clearance of one pitch around each pin on its own layer so that the top reaches the
# signal pins from outside and lands on the M7 straps.
set results $::env(VIEW_RESULTS)
set lef $::env(VIEW_LEF)

read_db $results/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

foreach clock_port {clk reg_clk} {
  [$block findBTerm $clock_port] setSigType CLOCK
}

set stock_lef $lef.stock
write_abstract_lef $stock_lef

# outline
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for { set i 0 } { $i < [$points size] } { incr i } {
  set point [$points get $i]
  lappend outline [list [$point getX] [$point getY]]
}
if { [llength $outline] < 4 } {
  set die [$block getDieArea]
  set outline [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
    [list [$die xMax] [$die yMax]] [list [$die xMin] [$die yMax]]]
}
set vertical_edges {}
set count [llength $outline]
for { set i 0 } { $i < $count } { incr i } {
  lassign [lindex $outline $i] x1 y1
  lassign [lindex $outline [expr { ($i + 1) % $count }]] x2 y2
  if { $x1 == $x2 && $y1 != $y2 } {
    lappend vertical_edges [list $x1 [expr { min($y1, $y2) }] [expr { max($y1, $y2) }]]
  }
}

# pin clearances by layer
set keepouts [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set clearance [$layer getPitch]
      dict lappend keepouts [$layer getName] [list \
        [expr { [$box xMin] - $clearance }] [expr { [$box yMin] - $clearance }] \
        [expr { [$box xMax] + $clearance }] [expr { [$box yMax] + $clearance }]]
    }
  }
}

# x intervals of the outline at height y
proc outline_span { vertical_edges y } {
  set crossings {}
  foreach edge $vertical_edges {
    lassign $edge x low high
    if { $y > $low && $y < $high } {
      lappend crossings $x
    }
  }
  set crossings [lsort -integer $crossings]
  set spans {}
  foreach {left right} $crossings {
    lappend spans [list $left $right]
  }
  return $spans
}

# intervals less the blocked ones
proc subtract_spans { spans blocked } {
  foreach cut [lsort -integer -index 0 $blocked] {
    lassign $cut cut_low cut_high
    set remaining {}
    foreach span $spans {
      lassign $span low high
      if { $cut_high <= $low || $cut_low >= $high } {
        lappend remaining $span
        continue
      }
      if { $cut_low > $low } {
        lappend remaining [list $low $cut_low]
      }
      if { $cut_high < $high } {
        lappend remaining [list $cut_high $high]
      }
    }
    set spans $remaining
  }
  return $spans
}

# The region is cut into bands at every vertex and clearance edge, and equal spans of
# neighbouring bands are merged, so the obstruction comes out as few rectangles.
proc obstruction_rects { vertical_edges outline boxes } {
  set ys {}
  foreach point $outline {
    lappend ys [lindex $point 1]
  }
  foreach box $boxes {
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set ys [lsort -integer -unique $ys]
  set y_min [lindex $ys 0]
  set y_max [lindex $ys end]
  set rects {}
  set open [dict create]
  for { set i 0 } { $i < [llength $ys] - 1 } { incr i } {
    set low [lindex $ys $i]
    set high [lindex $ys [expr { $i + 1 }]]
    set middle [expr { ($low + $high) / 2.0 }]
    set blocked {}
    foreach box $boxes {
      if { [lindex $box 1] < $middle && [lindex $box 3] > $middle } {
        lappend blocked [list [lindex $box 0] [lindex $box 2]]
      }
    }
    set spans [subtract_spans [outline_span $vertical_edges $middle] $blocked]
    set next_open [dict create]
    foreach span $spans {
      if { [dict exists $open $span] } {
        dict set next_open $span [dict get $open $span]
        dict unset open $span
      } else {
        dict set next_open $span $low
      }
    }
    dict for {span start} $open {
      lappend rects [list [lindex $span 0] $start [lindex $span 1] $low]
    }
    set open $next_open
  }
  dict for {span start} $open {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] $y_max]
  }
  return $rects
}

set obstruction_layers {}
foreach layer [$tech getLayers] {
  if { [regexp {^(M[1-7]|V[1-6])$} [$layer getName]] } {
    lappend obstruction_layers [$layer getName]
  }
}

# stock abstract up to its obstructions, then the new ones
set stock [open $stock_lef r]
set output [open $lef w]
while { [gets $stock line] >= 0 } {
  if { $line == "  OBS" } {
    break
  }
  puts $output $line
}
close $stock
file delete $stock_lef

puts $output "  OBS"
foreach layer_name $obstruction_layers {
  set boxes {}
  if { [dict exists $keepouts $layer_name] } {
    set boxes [dict get $keepouts $layer_name]
  }
  puts $output "    LAYER $layer_name ;"
  foreach rect [obstruction_rects $vertical_edges $outline $boxes] {
    lassign $rect x1 y1 x2 y2
    puts $output [format "      RECT %.3f %.3f %.3f %.3f ;" \
      [expr { double($x1) / $dbu }] [expr { double($y1) / $dbu }] \
      [expr { double($x2) / $dbu }] [expr { double($y2) / $dbu }]]
  }
}
puts $output "  END"
puts $output "END [$block getName]"
puts $output "END LIBRARY"
close $output
