set clk_period 1111
set reg_clk_period 10000

if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints $::env(CONSTRAINTS_DIR)
} else {
  set constraints [file dirname [file normalize [info script]]]
}

source $constraints/clocks.sdc

# scan_en stays free here, so the flow times and repairs the shift paths as well

source $constraints/ports.sdc
source $constraints/crossings.sdc
source $constraints/scan.sdc
