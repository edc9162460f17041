# Functional mode

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_link
# The PHY spreads clk_link downwards only, so the nominal period is the shortest one.
create_clock -name clk_link -period 6667 [get_ports clk_link]
set_clock_uncertainty -setup 200 [get_clocks clk_link]
set_clock_uncertainty -hold 10 [get_clocks clk_link]

# clk_apb
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 300 [get_clocks clk_apb]
set_clock_uncertainty -hold 10 [get_clocks clk_apb]

# functional mode
# Hold scan_mode low for the whole mode, so each reset reaches its domain only through its synchronizer.
set_case_analysis 0 [get_ports scan_mode]

# propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# The fakeram and fakeregfile Liberty views are typical only (0.7 V, 25 C), so the macros get 10% instead of 5%.
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64 fakeram_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# clk_core: AXI4 slave
set core_clock [at_mean_arrival clk_core]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$core_clock -max 450 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 450 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# clk_core: doorbell
set doorbell_outputs [get_ports {db_valid db_queue db_value*}]
set_input_delay {*}$core_clock -max 500 [get_ports db_ready]
set_input_delay {*}$core_clock -min 0 [get_ports db_ready]
set_output_delay {*}$core_clock -max 500 $doorbell_outputs
set_output_delay {*}$core_clock -min 0 $doorbell_outputs

# clk_link: receive and transmit
set link_clock [at_mean_arrival clk_link]
set link_inputs [get_ports -filter "direction == input" link_*]
set link_outputs [get_ports -filter "direction == output" link_*]
set_input_delay {*}$link_clock -max 2700 $link_inputs
set_input_delay {*}$link_clock -min 0 $link_inputs
set_output_delay {*}$link_clock -max 2700 $link_outputs
set_output_delay {*}$link_clock -min 0 $link_outputs

# clk_apb: APB and interrupt
set apb_clock [at_mean_arrival clk_apb]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# resets
# Each reset is asserted asynchronously and released through a two-flop synchronizer. It reaches its domain's gated ready and valid outputs through the synchronizer's clear, so bound it by one period of its own clock.
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 6667 -from [get_ports rst_link_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_apb_n]
# The synchronizers absorb a release near a clock edge, so the resets get no hold or removal check.
set_false_path -hold -from [get_ports {rst_core_n rst_link_n rst_apb_n}]

# test controls
# scan_en stays low in this mode but is left free, so that the shift paths are timed and repaired here too. It changes only between tester cycles, so bound it by one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
# A static input has no hold requirement.
set_false_path -hold -from [get_ports scan_en]

# scan chains
# Scan data moves only in shift mode. Here the tester holds scan_in, so bound it like the test controls.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_in*]
# A held input has no hold requirement.
set_false_path -hold -from [get_ports scan_in*]
# scan_out is read only in shift mode, so here it is only bounded.
set_max_delay -ignore_clock_latency 10000 -to [get_ports scan_out*]
# An unread output has no hold requirement.
set_false_path -hold -to [get_ports scan_out*]

# crossings
# Every crossing path between clk_core, clk_link and clk_apb is bounded by one core period, the data as well as the pointer or request that releases it, so data never arrives later than its pointer or request.
set crossing_bound 1111

# crossings: link to core
set link_to_core [get_cells {u_rx_fifo.wr_gray* u_rx_fifo.wr_live* u_rx_fifo.storage* u_status_fifo.wr_gray* u_status_fifo.wr_live* u_status_fifo.storage* u_tx_fifo.rd_gray* u_link_reset.stage*}]
# Receive and status FIFOs: Gray write pointers and write-side live flags into two-flop synchronizers, and words that are read only after their pointer has passed the synchronizer. The transmit FIFO's read pointer and the link reset synchronizer's output reach two-flop synchronizers as well.
set_max_delay -ignore_clock_latency $crossing_bound -from $link_to_core -to [get_clocks clk_core]
# A synchronizer input or a word held stable has no hold requirement.
set_false_path -hold -from $link_to_core -to [get_clocks clk_core]

# crossings: core to link
set core_to_link [get_cells {u_tx_fifo.wr_gray* u_tx_fifo.wr_live* u_tx_fifo.storage* u_rx_fifo.rd_gray* u_status_fifo.rd_gray* u_core_reset.stage*}]
# Transmit FIFO: Gray write pointer, live flag and words as above. The receive and status FIFOs' read pointers and the core reset synchronizer's output reach two-flop synchronizers.
set_max_delay -ignore_clock_latency $crossing_bound -from $core_to_link -to [get_clocks clk_link]
# A synchronizer input or a word held stable has no hold requirement.
set_false_path -hold -from $core_to_link -to [get_clocks clk_link]

# crossings: APB to core
set apb_to_core [get_cells {u_apb_regs.a_* u_apb_regs.tx_dwords_field* u_apb_regs.b_ack* u_apb_reset.stage*}]
# The request level a_req enters a two-flop synchronizer, and the operands beside it stay stable until the acknowledge returns. b_ack answers the core's status request, and the APB reset synchronizer's output reaches a two-flop synchronizer in the core.
set_max_delay -ignore_clock_latency $crossing_bound -from $apb_to_core -to [get_clocks clk_core]
# A synchronizer input or an operand held stable has no hold requirement.
set_false_path -hold -from $apb_to_core -to [get_clocks clk_core]

# crossings: core to APB
set core_to_apb [get_cells {u_apb_core.a_ack* u_apb_core.a_rdata* u_apb_core.a_err* u_apb_core.b_* u_core_reset.stage*}]
# The acknowledge a_ack and the status request b_req enter two-flop synchronizers, and the read data, its error flag and the status bundle beside them stay stable until the other side answers. The core reset synchronizer's output reaches a two-flop synchronizer in the APB domain.
set_max_delay -ignore_clock_latency $crossing_bound -from $core_to_apb -to [get_clocks clk_apb]
# A synchronizer input or data held stable has no hold requirement.
set_false_path -hold -from $core_to_apb -to [get_clocks clk_apb]
