# Scan inputs between flops

# Find the scan inputs that a flop of the same chain drives
# The first flop of each chain takes its scan input from a port, and sign-off
# times a port's hold from the registers' mean clock arrival, so that input
# keeps the ports' margin.
proc chain_scan_inputs {} {
  set firsts {}
  set order [open $::env(RESULTS_DIR)/scan_chains.txt]
  set first_next 0
  while {[gets $order line] >= 0} {
    if {[string match "chain *" $line]} {
      set first_next 1
    } elseif {$first_next} {
      lappend firsts [string map {\\ {}} "[string trim $line]/SI"]
      set first_next 0
    }
  }
  close $order
  set scan_inputs {}
  set skipped 0
  foreach pin [get_pins -hierarchical */SI] {
    if {[lsearch -exact $firsts [string map {\\ {}} [get_full_name $pin]]] >= 0} {
      incr skipped
    } else {
      lappend scan_inputs $pin
    }
  }
  if {$skipped != [llength $firsts] || $skipped == 0} {
    error "scan inputs: found $skipped of the [llength $firsts] chains' first scan inputs"
  }
  puts "scan inputs: [llength $scan_inputs] between flops, $skipped from ports"
  return $scan_inputs
}
