# Stage slack summary

# Write setup and hold slack at each corner
set summary [open $::env(REPORTS_DIR)/$::env(SLACK_REPORT).txt w]
foreach corner {slow fast} {
  puts $summary [format "setup_wns_%s_ps %.1f" $corner [expr {min(0.0, [worst_slack -max -corner $corner])}]]
  puts $summary [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "setup_worst_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "hold_worst_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
set cell_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
}
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
close $summary
puts [exec cat $::env(REPORTS_DIR)/$::env(SLACK_REPORT).txt]
