# Clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform prices clock wires at 51 ohm/um, almost three times M5's, and
# the tree's long wires are routed on M5 and above.
set_wire_rc -clock -layer M5

# Take the macro clock pins off their clock nets
# The tree builder would put the macros on a tree of their own, clocked well
# before the flops that capture their outputs, so they join the register tree
# after it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
      lappend macro_clocks [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off their nets"

# Build the trees
repair_clock_inverters
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable \
  -repair_clock_nets {*}$::env(CTS_TOOL_ARGS)

# Find the leaf nets of a tree: nets below the root, through buffers only, that clock a register
proc leaf_nets {root} {
  set leaves {}
  set todo [list $root]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set clocks_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        set clocks_register 1
      }
    }
    if {$clocks_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Find the cell that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Give each macro clock pin a leaf buffer of its own
# The new buffer copies the nearest register leaf and shares its input, so the
# macro is clocked at the leaves' latency without loading a leaf net with a long
# wire to the macro's edge. Detailed placement later moves it to a legal site
# beside the pin.
set hung 0
foreach entry $macro_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest "NULL"
  set nearest_distance 0
  foreach leaf [leaf_nets $root] {
    set buffer [driver_of $leaf]
    if {$buffer eq "NULL"} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "cts: no register leaf below [$root getName] for [[$iterm getInst] getName]"
  }
  set name "clkbuf_macro_$hung"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_macro_$hung"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr hung
}
global_connect
puts "cts: $hung macro clock pins hung on leaf buffers of their own"

# Buffer the ports left bare
# Scan stitching wires scan_in and scan_out after the flow has buffered the
# ports, so those reach their flops directly. Tied ports never switch.
# The last flop of a chain also drives functional logic, and a buffer after its
# output would carry that logic and the port together, so the load outside the
# block would slow paths inside it. Each output's buffer drives the port alone.
set bare 0
set isolated 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match TIE* $master]} {
      set buffered 1
      break
    }
    if {![string match BUF* $master]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name port_buffer -net_name port_net
    incr bare
    if {[$bterm getIoType] eq "OUTPUT"} {
      # The buffer now drives the port's net; give its other loads back to the
      # buffer's input net, which the flop drives.
      set out_net [$bterm getNet]
      set buffer NULL
      set loads {}
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        } else {
          lappend loads $iterm
        }
      }
      if {$buffer eq "NULL" || ![string match port_buffer* [$buffer getName]]} {
        error "cts: no port buffer drives [$bterm getName]"
      }
      set in_net [[$buffer findITerm A] getNet]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
      }
      incr isolated [llength $loads]
    }
  }
}
puts "cts: $bare bare ports buffered, $isolated loads of outputs moved before their buffers"

# Time the tree with the port budgets that follow it
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# Repair hold, the scan inputs between flops last and to a margin of their own
# One margin for all would pad every link of the chains to the ports' margin.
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
source [file join [file dirname [info script]] report_slack.tcl]

# Save the stage
write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
puts "cts: wrote 4_1_cts.odb"
