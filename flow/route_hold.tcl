# Hold on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ROUTE_HOLD_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set mode $::env(ROUTE_HOLD_MODE)
set summary [open $::env(REPORTS_DIR)/route_hold_$mode.txt w]
set margin $::env(ROUTE_HOLD_SLACK_MARGIN)
set input_margin $::env(PORT_HOLD_SLACK_MARGIN)

# Extract the layout and read it at each corner
proc extract_and_read {stage} {
  global mode
  set spef $::env(RESULTS_DIR)/route_hold_${mode}_$stage.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
extract_and_read before

# Time the inputs without a driving cell
# A chip top reads the block's timing model, which is written without the
# driving cell, so the hold of each input must stand with an ideal driver.
set ::clock_tree_built 1
read_sdc $::env(ROUTE_HOLD_SDC)

# Time the scan inputs as the shift mode does
# The functional mode holds them still, but the tester shifts them at zero
# input delay from the registers' mean clock arrival.
if {$mode eq "func"} {
  unset_path_exceptions -hold -from [get_ports scan_in*]
  set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
  set_input_delay {*}[at_mean_arrival clk_link] -min 0 [get_ports {scan_in[6]}]
  set_input_delay {*}[at_mean_arrival clk_apb] -min 0 [get_ports {scan_in[7]}]
}

# Count the ends under the margin, and the inputs under theirs
proc report_ends {stage} {
  global summary margin input_margin mode
  set under_total 0
  foreach corner {slow fast} {
    set under 0
    set inputs 0
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $input_margin] {
      set slack [get_property $path slack]
      if {[get_property [get_property $path startpoint] is_port]} {
        incr inputs
      } elseif {$slack < $margin} {
        incr under
      }
    }
    set line [format "%s_hold_%s_ps %.1f" $stage $corner [worst_slack -min -corner $corner]]
    puts "route hold, $mode: $line, $under ends under $margin ps, $inputs inputs under $input_margin ps"
    puts $summary $line
    puts $summary [format "%s_setup_%s_ps %.1f" $stage $corner [worst_slack -max -corner $corner]]
    puts $summary "${stage}_ends_under_margin_$corner $under"
    puts $summary "${stage}_inputs_under_margin_$corner $inputs"
    incr under_total [expr {$under + $inputs}]
  }
  return $under_total
}
set under [report_ends before]
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/route_hold_${mode}_before.rpt

# Leave the layout as it is when every end meets its margin
if {$under == 0} {
  puts "route hold, $mode: every end meets its margin, layout unchanged"
  puts $summary "changed_cells 0"
} else {
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental

  # Repair the inputs to their own margin, then every end
  # The inputs' pass leaves out the paths that registers and macros launch.
  set launch_pins [all_registers -clock_pins]
  set_false_path -hold -from $launch_pins
  repair_timing -hold -hold_margin $input_margin -skip_cell_moves {*}$::env(HOLD_TOOL_ARGS) -verbose
  unset_path_exceptions -hold -from $launch_pins
  repair_timing -hold -hold_margin $margin -skip_cell_moves {*}$::env(HOLD_TOOL_ARGS) -verbose

  # Find the cells that the repair added or resized
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    }
  }
  puts "route hold, $mode: [dict size $changed] cells added or resized"
  puts $summary "changed_cells [dict size $changed]"

  # Legalize only the changed cells
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_placement_padding -global -left $padding -right $padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every net of a changed cell
  set touched [dict create]
  dict for {name flag} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route hold, $mode: [dict size $touched] nets rerouted"
  puts $summary "rerouted_nets [dict size $touched]"

  # Route the touched nets
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/route_hold_${mode}_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  if {![file exists $drc_report] || [file size $drc_report] > 0} {
    close $summary
    error "route hold, $mode: detailed route left violations or no report, see $drc_report"
  }

  # Fill and connect the supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
write_db $::env(RESULTS_DIR)/$::env(ROUTE_HOLD_OUTPUT)
puts "route hold, $mode: wrote $::env(ROUTE_HOLD_OUTPUT)"

# Time the repaired layout
if {$under > 0} {
  extract_and_read after
  report_ends after
  report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/route_hold_${mode}_after.rpt
}
close $summary
