# A netlist written from one database of the flow. With VIEW_NETLIST_PHYSICAL set, the
# supplies and the physical cells (taps, fill, decaps) stay in, as LVS at the top needs.
read_db $::env(VIEW_DB)

if { [info exists ::env(VIEW_NETLIST_PHYSICAL)] && $::env(VIEW_NETLIST_PHYSICAL) } {
  write_verilog -include_pwr_gnd $::env(VIEW_NETLIST)
} else {
  # cells without logic, as the flow leaves them out of its own netlists
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {POWER GROUND} } {
          incr signal_pins
        }
      }
      if { $signal_pins == 0 || [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]] } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
}
