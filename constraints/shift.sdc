set clk_period 10000
set reg_clk_period 10000

if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints $::env(CONSTRAINTS_DIR)
} else {
  set constraints [file dirname [file normalize [info script]]]
}

source $constraints/clocks.sdc

# shift mode: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source $constraints/ports.sdc
source $constraints/crossings.sdc
source $constraints/scan.sdc
