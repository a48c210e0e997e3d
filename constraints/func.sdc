set clk_period 1111
set reg_clk_period 10000

if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints $::env(CONSTRAINTS_DIR)
} else {
  set constraints [file dirname [file normalize [info script]]]
}

source $constraints/clocks.sdc

# functional mode: scan muxes and clock-gate test enables select the functional path
set_case_analysis 0 [get_ports scan_en]

source $constraints/ports.sdc
source $constraints/crossings.sdc
source $constraints/scan.sdc
