# Kit-update ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design frozen.odb frozen.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set summary [open $::env(REPORTS_DIR)/eco_summary.txt w]

# Extract the routed layout with the kit's rules and time it at both corners
proc extract_and_time {stage} {
  global summary
  set spef $::env(RESULTS_DIR)/eco_$stage.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  foreach corner {slow fast} {
    foreach {check flag} {setup -max hold -min} {
      set slack [expr {[worst_slack $flag -corner $corner]}]
      set line [format "%s_%s_%s_ps %.1f" $stage $check $corner $slack]
      puts "eco: $line"
      puts $summary $line
    }
  }
  puts $summary [format "%s_setup_tns_slow_ps %.1f" $stage [total_negative_slack -max -corner slow]]
  report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/eco_${stage}_setup.rpt
  report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/eco_${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_${stage}_electrical.rpt
}

# Count the instances of cells that the kit update bans
proc banned_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(AOI\d+|OAI\d+|A2O1A1I|O2A1O1I)xp33_ASAP7_75t_} $master]
        || [regexp {^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_SL$} $master]} {
      lappend found $inst
    }
  }
  return $found
}

# Time the frozen layout at the raised capacitance
extract_and_time before
set banned [banned_instances]
puts "eco: [llength $banned] banned instances in the frozen layout"
puts $summary "before_banned [llength $banned]"

# Swap each banned cell for a legal one of the same function and pins
# An xp33 gate takes the x1 size of its own Vt, which the flow's cell list
# allows, else xp67 or xp5, and an SLVT flop takes its LVT twin, the flops'
# primary Vt. A cell with no such twin stops the ECO, because it would need a
# functional patch.
set changed [dict create]
set swapped [dict create]
foreach inst $banned {
  set master [[$inst getMaster] getName]
  set choices {}
  if {[regexp {^(\w+)xp33(_ASAP7_75t_\w+)$} $master -> stem vt]} {
    foreach drive {x1 xp67 xp5} {
      lappend choices $stem$drive$vt
    }
  } elseif {[regexp {^(\w+)_ASAP7_75t_SL$} $master -> stem]} {
    lappend choices ${stem}_ASAP7_75t_L
  }
  set legal "NULL"
  foreach choice $choices {
    set candidate [$db findMaster $choice]
    if {$candidate ne "NULL" && [get_lib_cells -quiet $choice] ne ""} {
      set legal $candidate
      break
    }
  }
  if {$legal eq "NULL"} {
    error "eco: no legal cell of the same function for [$inst getName] ($master)"
  }
  $inst swapMaster $legal
  dict set changed [$inst getName] 1
  dict set swapped [$inst getName] 1
  puts "eco: [$inst getName] $master -> [$legal getName]"
}

# Note every cell, its master, orientation and origin before the repair
set masters_before [dict create]
set origins_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set origins_before [$inst getName] [list [$inst getOrient] {*}[$inst getOrigin]]
}

# Open an incremental route and take the fill out
remove_fillers
global_route -start_incremental

# Repair slew, capacitance, setup and hold at both corners
# Logic is not rebuilt and no cell moves, so the frozen netlist's registers,
# scan order and placement stay as they are. Hold is repaired only at the ends
# under the margin, because the frozen layout fills the core to the floorplan
# check's limit of 58%.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_remap -skip_cell_moves -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves {*}$::env(HOLD_TOOL_ARGS) -verbose

# Legalize the cells that a repair added or resized, and take back a resize
# that cannot stay on its frozen origin; returns the cells taken back
proc place_repairs {} {
  global block db changed swapped masters_before origins_before
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    }
  }

  # Put resized cells back on their frozen origin and orientation
  # The resizer moves or turns a cell that grows, and the frozen placement must hold.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      lassign [dict get $origins_before $name] orient x y
      $inst setOrient $orient
      $inst setOrigin $x $y
    }
  }

  # Legalize only the cells added, resized or swapped
  # A resize taken back in an earlier round is frozen again, so it is locked too.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
        && ![dict exists $swapped $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take back a resize that the legalizer moved
  set reverted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]
        && [list [$inst getOrient] {*}[$inst getOrigin]] ne [dict get $origins_before $name]} {
      lassign [dict get $origins_before $name] orient x y
      $inst swapMaster [$db findMaster [dict get $masters_before $name]]
      $inst setOrient $orient
      $inst setOrigin $x $y
      lappend reverted $inst
    }
  }
  return $reverted
}

set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -global -left $padding -right $padding
set reverted [place_repairs]
puts "eco: [dict size $changed] cells swapped, resized or added"
puts "eco: [llength $reverted] resized cells taken back to keep the frozen placement"
puts $summary "reverted_cells [llength $reverted]"

# Repair hold again with the cells taken back held at their frozen size
# Each round can resize other cells that then do not fit, so it runs until
# none is taken back, at most four rounds.
set held {}
set round 1
while {[llength $reverted] > 0 && $round < 5} {
  foreach inst $reverted {
    lappend held [get_cells [$inst getName]]
  }
  set_dont_touch $held
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves {*}$::env(HOLD_TOOL_ARGS) -verbose
  set reverted [place_repairs]
  incr round
  puts "eco: hold repair round $round took back [llength $reverted] resized cells"
}
if {[llength $held] > 0} {
  unset_dont_touch $held
}
if {[llength $reverted] > 0} {
  puts "eco: hold is left under the margin at the ends of [llength $reverted] cells"
}
set differ 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr differ
  }
}
puts "eco: $differ cells resized or added by the repair"
check_placement -verbose

# Take the wires off every net of a changed cell
set touched [dict create]
dict for {name flag} $changed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set unwired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco: [dict size $touched] nets touched, $unwired wires removed"
puts $summary "changed_cells [dict size $changed]"
puts $summary "rerouted_nets [dict size $touched]"

# Route the touched nets
global_route -end_incremental
set_propagated_clock [all_clocks]
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Stop on any violation that the router left
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  close $summary
  error "eco: detailed route left violations or no report, see $drc_report"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Check that no banned cell is left
set banned [banned_instances]
puts "eco: [llength $banned] banned instances after the ECO"
puts $summary "after_banned [llength $banned]"
if {[llength $banned] > 0} {
  close $summary
  error "eco: banned cells left: [join [lmap inst [lrange $banned 0 9] {$inst getName}]]"
}

# Save the layout before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: wrote 6_1_fill.odb"

# Time the ECO layout at the raised capacitance
extract_and_time after
close $summary
puts [exec cat $::env(REPORTS_DIR)/eco_summary.txt]
