# Scan input hold after global route

# Time the scan inputs between flops again
source [file join [file dirname [info script]] scan_inputs.tcl]
set scan_inputs [chain_scan_inputs]
unset_path_exceptions -hold -to $scan_inputs
estimate_parasitics -global_routing
report_worst_slack -min -digits 1

# Repair their hold and route the new buffers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) {*}$::env(HOLD_TOOL_ARGS) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_scan_hold.rpt
estimate_parasitics -global_routing
source [file join [file dirname [info script]] report_slack.tcl]
