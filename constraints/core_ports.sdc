# clk_core interfaces

set core_clock [at_mean_arrival clk_core]

# AXI4 slave
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$core_clock -max 450 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 450 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# doorbell
set_input_delay {*}$core_clock -max 500 [get_ports db_ready]
set_input_delay {*}$core_clock -min 0 [get_ports db_ready]
set doorbell_outputs [get_ports {db_valid db_queue db_value*}]
set_output_delay {*}$core_clock -max 500 $doorbell_outputs
set_output_delay {*}$core_clock -min 0 $doorbell_outputs
