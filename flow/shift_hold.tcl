# Shift mode hold

# Read the tree in the shift mode's constraints
# The functional constraints take the hold check off the scan inputs, which
# the tester drives in shift mode only, so their hold is repaired here.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -min -digits 1

# Repair hold at both corners, the scan inputs between flops last
source [file join [file dirname [info script]] scan_inputs.tcl]
set scan_inputs [chain_scan_inputs]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_TOOL_ARGS) -verbose
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) {*}$::env(HOLD_TOOL_ARGS) -verbose

# Legalize the new cells
set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -global -left $padding -right $padding
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1

# Save the stage
write_db $::env(RESULTS_DIR)/4_1_cts.odb
puts "shift hold: wrote 4_1_cts.odb"
