# reset pins
set_input_delay {*}$main 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]

# rst_n is asynchronous and reaches only the first stage of its two-flop synchronizer,
# so it is bounded to one clk period instead of being timed against clk.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# The synchronizer absorbs a hold miss on the raw reset, so hold is not timed there.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asynchronous and reaches only the first stage of its two-flop synchronizer,
# so it is bounded to one reg_clk period instead of being timed against reg_clk.
set_max_delay -ignore_clock_latency $reg_clk_period -from [get_ports reg_rst_n]
# The synchronizer absorbs a hold miss on the raw reset, so hold is not timed there.
set_false_path -hold -from [get_ports reg_rst_n]

# register handshake
# clk and reg_clk are asynchronous. Request and acknowledge are levels that pass two-flop
# synchronizers, and the address, write data and read data beside them are held until the
# synchronized level is seen, so each crossing is bounded to one period of the capturing clock.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between asynchronous clocks means nothing, because the synchronizers resolve it.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge level, the main reset copy and the read data cross the other way, bounded alike.
set_max_delay -ignore_clock_latency $reg_clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between asynchronous clocks means nothing, because the synchronizers resolve it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
