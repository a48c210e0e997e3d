source /opt/signoff/sdc.tcl

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

set main [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# update lanes
set_input_delay {*}$main -max 500 [get_ports {upd0_valid upd1_valid upd0_data[*] upd1_data[*]}]
set_input_delay {*}$main -min 0 [get_ports {upd0_valid upd1_valid upd0_data[*] upd1_data[*]}]
set_output_delay {*}$main -max 500 [get_ports {upd0_ready upd1_ready}]
set_output_delay {*}$main -min 0 [get_ports {upd0_ready upd1_ready}]

# timestamp
set_input_delay {*}$main -max 390 [get_ports {ts_tick ts_time[*]}]
set_input_delay {*}$main -min 0 [get_ports {ts_tick ts_time[*]}]

# snapshot stream
set_input_delay {*}$main -max 450 [get_ports snap_ready]
set_input_delay {*}$main -min 0 [get_ports snap_ready]
set_output_delay {*}$main -max 450 [get_ports {snap_valid snap_data[*] snap_header[*]}]
set_output_delay {*}$main -min 0 [get_ports {snap_valid snap_data[*] snap_header[*]}]

# register port
set_input_delay {*}$register -max 5000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]
