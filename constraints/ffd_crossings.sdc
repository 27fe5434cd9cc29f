# Crossings between clk_core and clk_apb, and the reset inputs

# The APB request and acknowledge toggles and the error flag cross through two-flop
# synchronizers, and the address and data that they qualify are held while they cross.
# The clocks are asynchronous, so these paths get a bound instead of a clock relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# The acknowledge toggle, the read data and the error flag on their way back.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Asynchronous clocks have no hold relation; the synchronizers take up the timing.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# The same on the way back.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# resets, each counted from the clock of its synchronizer
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$apb_edge 0 [get_ports apb_rst_n]
# Both resets are asynchronous and go only into their two-flop synchronizers, so their
# paths are bounded like the crossings and not timed against a clock edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# An asynchronous reset has no hold relation to the clock; the synchronizer takes it up.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
