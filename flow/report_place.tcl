# Placed timing and flow checks in functional mode

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
tee -variable sdc_log [list read_sdc $::env(FUNC_SDC)]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set out $::env(REPORT_DIR)

# Summarize slack at the slow corner
set summary [open $out/timing_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [expr {min(0.0, [worst_slack -max -corner slow])}]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max -corner slow]]
puts $summary [format "hold_worst_slack_ps %.1f" [worst_slack -min]]
close $summary
puts [exec cat $out/timing_summary.txt]

# Write the worst paths
report_checks -corner slow -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -corner slow -path_delay max -group_path_count 1000 -format end > $out/setup_ends.txt
report_checks -corner slow -path_delay max -group_path_count 400 -endpoint_path_count 1 -format summary > $out/setup_summary.txt
report_checks -corner fast -path_delay min -group_path_count 40 -digits 1 > $out/hold_paths.txt

# Count what the flow must not pass: constraints that match nothing,
# unconstrained endpoints, illegal placement and open supplies
set unmatched [regexp -all {STA-0(349|363|366|471)} $sdc_log]
tee -variable setup_log {check_setup -verbose}
set listed {}
regexp {unconstrained endpoints\.\n((?:  [^\n]*\n?)*)} $setup_log -> listed

# Count as unconstrained only an endpoint that no check reaches
# check_setup also lists endpoints that only a set_max_delay from an unclocked input times.
set unconstrained 0
foreach name $listed {
  set object [sta::find_pin $name]
  if {$object eq "NULL" || $object eq ""} {
    set object [get_ports -quiet $name]
  }
  set slack [get_property $object slack_max]
  if {$slack eq "INF" || $slack > 1e20} {
    incr unconstrained
    puts "unconstrained: $name"
  }
}
set placement_faults [catch {check_placement -verbose -report_file_name $out/check_placement.txt}]
set open_supplies 0
foreach net {VDD VSS} {
  incr open_supplies [catch {check_power_grid -net $net -error_file $out/grid_$net.txt}]
}
set checks [open $out/flow_checks.txt w]
puts $checks "unmatched_constraints $unmatched"
puts $checks "unconstrained_endpoints $unconstrained"
puts $checks "placement_faults $placement_faults"
puts $checks "open_supplies $open_supplies"
close $checks
set file [open $out/check_setup.txt w]
puts $file $setup_log
close $file
puts [exec cat $out/flow_checks.txt]
