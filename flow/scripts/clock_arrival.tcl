# Clock arrival at the block's clock pins at one corner (ARRIVAL_CORNER: SS, TT or FF),
# from the final database, a SPEF (ARRIVAL_SPEF) and the func constraints, for the
# integration notes' insertion delay table. One corner a session, as sign-off does.
set corner $::env(ARRIVAL_CORNER)
set platform $::env(PLATFORM_DIR)

foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_*.lib*]] {
  if { [regexp {_(LVT|SLVT)_} $lib] && ![regexp {FAKE} $lib] } {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(ARRIVAL_DATABASE)
set ::env(CONSTRAINTS_DIR) $::env(ARRIVAL_CONSTRAINTS)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_CONSTRAINTS)/func.sdc
read_spef $::env(ARRIVAL_SPEF)

# midpoint of the early and the late rising arrival
proc arrival { pin } {
  return [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }]
}

proc summary { label values } {
  global corner
  if { [llength $values] == 0 } {
    error "clock arrival: no $label"
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  puts [format "%s %s: %d pins, mean %.1f, earliest %.1f, latest %.1f, spread %.1f ps" $corner $label \
    [llength $values] [expr { $sum / [llength $values] }] [lindex $sorted 0] [lindex $sorted end] \
    [expr { [lindex $sorted end] - [lindex $sorted 0] }]]
}

set groups [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    continue
  }
  set clock [get_property $clocks full_name]
  if { [string match ICG* $master] } {
    dict lappend groups "$clock clock gates" [arrival $pin]
  } elseif { [string match DLL* $master] } {
    # the scan chains' lockup latches, level-sensitive and apart from the register mean
    dict lappend groups "$clock lockup latches" [arrival $pin]
  } elseif { [get_property $pin is_register_clock] } {
    dict lappend groups "$clock registers" [arrival $pin]
  }
}
foreach pin [get_pins -hierarchical */clk] {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 1 } {
    dict lappend groups "[get_property $clocks full_name] macros" [arrival $pin]
  }
}
dict for {label values} $groups {
  summary $label $values
}
