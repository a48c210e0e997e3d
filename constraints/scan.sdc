# Chains 0 to 10 hold the clk registers and chain 11 the reg_clk registers.
set main_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]

set_input_delay {*}$main -max 3000 $main_scan_in
set_input_delay {*}$main -min 0 $main_scan_in
set_output_delay {*}$main -max 3000 $main_scan_out
set_output_delay {*}$main -min 0 $main_scan_out
set_input_delay {*}$register -max 3000 [get_ports {scan_in[11]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$register -max 3000 [get_ports {scan_out[11]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[11]}]

if {$clk_period < 3000} {
  # Scan data moves only in shift, where clk runs at 10 ns. At the functional period the
  # 3 ns budget cannot hold and serves nothing, so setup is not timed; hold still is.
  set_false_path -setup -from $main_scan_in
  # Same for the chain outputs: setup only in shift, hold in every mode.
  set_false_path -setup -to $main_scan_out
}
