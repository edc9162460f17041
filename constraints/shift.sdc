# Scan shift mode

source /opt/signoff/sdc.tcl
set constraints_dir [file dirname [file normalize [info script]]]

# tester clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_link -period 10000 [get_ports clk_link]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan mode
# Hold scan_mode and scan_en high for the whole mode: every scan flop then takes its scan input, and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shared by both modes
source [file join $constraints_dir variation.sdc]
source [file join $constraints_dir drive_load.sdc]
source [file join $constraints_dir core_ports.sdc]
source [file join $constraints_dir link_ports.sdc]
source [file join $constraints_dir apb_ports.sdc]
source [file join $constraints_dir resets.sdc]
source [file join $constraints_dir crossings.sdc]

# core chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_clock -max 5000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 5000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# link chain
set_input_delay {*}$link_clock -max 5000 [get_ports {scan_in[6]}]
set_input_delay {*}$link_clock -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$link_clock -max 5000 [get_ports {scan_out[6]}]
set_output_delay {*}$link_clock -min 0 [get_ports {scan_out[6]}]

# APB chain
set_input_delay {*}$apb_clock -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[7]}]
