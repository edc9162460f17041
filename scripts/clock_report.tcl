# Clock tree report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
if {[info exists ::env(STAGE_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(STAGE_SPEF)
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Read the rising-edge latency at a clock pin, midway between early and late
proc latency_at {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "clock report: no rising arrival of $clock at [get_full_name $pin]:\n$text"
  }
  return [expr {($early + $late) / 2.0}]
}

# Sort a clock's sink pins into registers and macros
# Clock gates drive clocks themselves and are no sinks of the tree.
proc sinks_of {clock} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {![sta::is_clock $pin]} {
        continue
      }
      with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
      if {[string first "($clock ^)" $text] >= 0} {
        lappend macros $pin
      }
    }
  }
  set macro_names [lmap pin $macros {get_full_name $pin}]
  set registers {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[lsearch -exact $macro_names [get_full_name $pin]] < 0 &&
        [llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]] == 0} {
      lappend registers $pin
    }
  }
  return [list $registers $macros]
}

# Report latency and skew of each clock at each corner
set out [open $::env(REPORT_DIR)/clocks.txt w]
puts $out "Latency at the clock pins, midway between early and late, in ps"
puts $out [format "%-9s %-5s %9s %9s %9s %9s %9s %7s %12s" \
  clock corner registers min mean max skew macros macro_offset]
foreach clock {clk_core clk_link clk_apb} {
  lassign [sinks_of $clock] registers macros
  if {[llength $registers] == 0} {
    error "clock report: $clock clocks no register"
  }
  foreach corner {slow fast} {
    set times [lmap pin $registers {latency_at $pin $clock $corner}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set latest [get_full_name [lindex $registers [lsearch -exact -real $times $high]]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset 0.0
    foreach pin $macros {
      set gap [expr {[latency_at $pin $clock $corner] - $mean}]
      if {abs($gap) > abs($offset)} {
        set offset $gap
      }
    }
    puts $out [format "%-9s %-5s %9d %9.1f %9.1f %9.1f %9.1f %7d %12.1f" \
      $clock $corner [llength $registers] $low $mean $high [expr {$high - $low}] [llength $macros] $offset]
    lappend latest_registers "$clock $corner: $latest"
  }
}
puts $out "Latest register of each clock and corner"
foreach line $latest_registers {
  puts $out "  $line"
}
puts $out "macro_offset: the macro clock pin furthest from the registers' mean, later if positive"
close $out
puts [exec cat $::env(REPORT_DIR)/clocks.txt]
