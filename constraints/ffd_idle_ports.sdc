# Ports that the mode leaves idle, as the mode file lists them

# Nothing samples these ports against a clock in this mode, so they are bounded like the
# asynchronous ports instead of being held to a budget.
set idle_in [concat $idle_core_in $idle_apb_in]
set idle_out [concat $idle_core_out $idle_apb_out]
set_input_delay {*}$core_edge 0 $idle_core_in
set_input_delay {*}$apb_edge 0 $idle_apb_in
set_output_delay {*}$core_edge 0 $idle_core_out
set_output_delay {*}$apb_edge 0 $idle_apb_out
# An idle input still reaches its registers within the crossing bound.
set_max_delay 1000 -ignore_clock_latency -from $idle_in
# An idle output is reached within the crossing bound.
set_max_delay 1000 -ignore_clock_latency -to $idle_out
# An idle input has no hold relation to the clock of the registers it feeds.
set_false_path -hold -from $idle_in
# An idle output has no hold relation to a receiver's clock.
set_false_path -hold -to $idle_out
