# Functional mode

source /opt/signoff/sdc.tcl
set constraints_dir [file dirname [file normalize [info script]]]

# core clock
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# link clock
# The PHY spreads clk_link downwards only, so the nominal period is the shortest one.
create_clock -name clk_link -period 6667 [get_ports clk_link]
set_clock_uncertainty -setup 200 [get_clocks clk_link]
set_clock_uncertainty -hold 10 [get_clocks clk_link]

# APB clock
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 300 [get_clocks clk_apb]
set_clock_uncertainty -hold 10 [get_clocks clk_apb]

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

# test inputs
# scan_mode and scan_en stay low in this mode but are not tied off, so bound them like the resets.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {scan_mode scan_en}]
# A static input has no hold requirement.
set_false_path -hold -from [get_ports {scan_mode scan_en}]

# scan chains
# Scan data moves only in shift mode. Here the tester holds scan_in and does not read scan_out, so both are bounded like the test inputs instead of having a budget.
set_max_delay -ignore_clock_latency 1111 -from [get_ports scan_in*]
# A held scan input has no hold requirement.
set_false_path -hold -from [get_ports scan_in*]
# scan_out is read only in shift mode, so here it is only bounded.
set_max_delay -ignore_clock_latency 1111 -to [get_ports scan_out*]
# An unread output has no hold requirement.
set_false_path -hold -to [get_ports scan_out*]
