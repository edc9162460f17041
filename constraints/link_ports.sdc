# clk_link interfaces

set link_clock [at_mean_arrival clk_link]

# receive and transmit
set link_inputs [get_ports -filter "direction == input" link_*]
set link_outputs [get_ports -filter "direction == output" link_*]
set_input_delay {*}$link_clock -max 2700 $link_inputs
set_input_delay {*}$link_clock -min 0 $link_inputs
set_output_delay {*}$link_clock -max 2700 $link_outputs
set_output_delay {*}$link_clock -min 0 $link_outputs
