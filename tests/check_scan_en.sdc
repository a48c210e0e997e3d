# Constraints of the scan_en window check (tests/check_scan_en.tcl), not of any mode.
# The mode constraints hold scan_en as a case constant (0 in func, 1 in shift), so they
# time no path from it. Here scan_en is an input that changes at a rising edge of either
# clock at its pin (input delay 0 against both), so that each path from it is timed
# against the clock of the register, clock gate or macro it reaches: setup gives how long
# before an edge at the pins a change must come, hold how long after one it may come,
# both with the capture clock's own insertion delay, uncertainty and derates.
set clk_period 1111
set reg_clk_period 10000

if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints $::env(CONSTRAINTS_DIR)
} else {
  set constraints [file join [file dirname [file dirname [file normalize [info script]]]] constraints]
}

source $constraints/clocks.sdc

# each endpoint against its own clock only: a change at an edge of one clock is not
# related to the other clock, whose edges the rule bounds separately
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks reg_clk]

# the driver assumed at every input of the block (port constraints)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set_input_delay 0 -clock reg_clk -add_delay [get_ports scan_en]
