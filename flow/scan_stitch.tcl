# Scan chain stitching by location

set block [ord::get_db_block]

# Follow a clock net back through buffers and gates to its port
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort the scan flops into clock domains
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  dict lappend domains $port $inst
}

# Mark the first stages of synchronizers: flops fed from another clock domain
# A synchronizer with a synchronous reset has a gate ahead of D, so the search
# goes back through a few levels of logic, not only through buffers.
proc first_stage {inst port} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
          if {[clock_port [[$driver findITerm CLK] getNet]] ne $port} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Order one slice of flops as a U: down its west half, up its east half
proc u_order {flops band} {
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -real -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set west [lrange $points 0 [expr {$half - 1}]]
  set east [lrange $points $half end]
  set order {}
  foreach {side descending} [list $west 1 $east 0] {
    set rows [dict create]
    foreach point $side {
      dict lappend rows [expr {int([lindex $point 2] / $band)}] $point
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$descending} {
      set keys [lreverse $keys]
    }
    set turn 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $rows $key]]
      if {$turn % 2} {
        set row [lreverse $row]
      }
      foreach point $row {
        lappend order [lindex $point 0]
      }
      incr turn
    }
  }
  return $order
}

# Find the net of an output, making one where it has none
proc net_of_output {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# Stitch the chains of each domain
set band [ord::microns_to_dbu 5.0]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] port count
  if {![dict exists $domains $port]} {
    error "scan: no scan flops on $port"
  }
  set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $domains $port]]
  set total [llength $flops]
  for {set slice 0} {$slice < $count} {incr slice} {
    set begin [expr {$slice * $total / $count}]
    set end [expr {($slice + 1) * $total / $count - 1}]
    set order [u_order [lrange $flops $begin $end] $band]

    # Move a synchronizer's first stage away from the end of the chain
    set last [expr {[llength $order] - 1}]
    set spare $last
    while {$spare >= 0 && [first_stage [lindex $order $spare] $port]} {
      incr spare -1
    }
    if {$spare < 0} {
      error "scan: chain $chain holds only synchronizer first stages"
    }
    set moved [lindex $order $spare]
    set order [linsert [lreplace $order $spare $spare] end $moved]

    # Wire scan_in to the first flop, each QN to the next SI, the last QN to scan_out
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$scan_in eq "NULL"} {
      set scan_in [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $scan_in
    }
    set previous $scan_in
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [net_of_output [$inst findITerm QN]]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $previous

    puts $report [format "chain %d %-9s %5d flops  first %s  last %s" $chain $port [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts $order_file "chain $chain $port [llength $order]"
    foreach inst $order {
      puts $order_file "  [$inst getName]"
    }
    incr chain
  }
}
close $report
close $order_file
puts "scan: $chain chains stitched"
puts [exec cat $::env(REPORTS_DIR)/scan_chains.txt]
