# Pin placement from the pin order files

set block [ord::get_db_block]
set die [$block getDieArea]
set ::die_lx [ord::dbu_to_microns [$die xMin]]
set ::die_ly [ord::dbu_to_microns [$die yMin]]
set ::die_ux [ord::dbu_to_microns [$die xMax]]
set ::die_uy [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set middle_y [expr {($core_ly + $core_uy) / 2.0}]
set halo $::env(MACRO_HALO)

# Read a pin order file into its sections
proc read_pin_order {path} {
  set sections [dict create]
  set section ""
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^\[(.+)\]$} $line -> section]} {
      dict set sections $section {}
      continue
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        dict lappend sections $section "$bus\[$bit\]"
      }
    } else {
      dict lappend sections $section $line
    }
  }
  close $file
  return $sections
}

# Collect the macro boxes by master
set boxes [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend boxes $master [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

# Find the trunk between the staging rows
set trunk_low $core_ly
set trunk_high $core_uy
set array_lx $core_ux
set array_ux $core_lx
foreach box [dict get $boxes fakeram_256x128] {
  lassign $box lx ly ux uy
  if {$uy < $middle_y} {
    set trunk_low [expr {max($trunk_low, $uy + $halo)}]
  } else {
    set trunk_high [expr {min($trunk_high, $ly - $halo)}]
  }
  set array_lx [expr {min($array_lx, $lx - $halo)}]
  set array_ux [expr {max($array_ux, $ux + $halo)}]
}

# Find the gap between the east stacks
set gap_low $core_ly
set gap_high $core_uy
set east_stack_lx $core_ux
foreach box [dict get $boxes fakeram7_64x256] {
  set gap_low [expr {max($gap_low, [lindex $box 3] + $halo)}]
}
foreach master {fakeram_256x64 fakeregfile_64x64} {
  foreach box [dict get $boxes $master] {
    set gap_high [expr {min($gap_high, [lindex $box 1] - $halo)}]
    set east_stack_lx [expr {min($east_stack_lx, [lindex $box 0] - $halo)}]
  }
}

# Spread pins evenly over a span, on the layers given in turn
proc spread_pins {ports edge low high layers} {
  set count [llength $ports]
  set step [expr {($high - $low) / $count}]
  puts [format "pins: %d on the %s edge from %.2f to %.2f um on %s" $count $edge $low $high $layers]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$low + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west { set location [list $::die_lx $along] }
      east { set location [list $::die_ux $along] }
      north { set location [list $along $::die_uy] }
    }
    place_pin -pin_name [lindex $ports $index] -layer $layer -location $location -force_to_die_boundary
  }
}

# Place the link pins level with the trunk
set west [read_pin_order $::env(PIN_ORDER_DIR)/west.txt]
spread_pins [dict get $west trunk] west $trunk_low $trunk_high {M4}

# Place the AXI and doorbell pins between the east stacks
set east [read_pin_order $::env(PIN_ORDER_DIR)/east.txt]
spread_pins [dict get $east stacks] east $gap_low $gap_high {M4 M6}

# Place test and APB pins over the west and east regions
set north [read_pin_order $::env(PIN_ORDER_DIR)/north.txt]
spread_pins [dict get $north "west region"] north $core_lx $array_lx {M5}
spread_pins [dict get $north "east region"] north $array_ux $east_stack_lx {M5}

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports missing from the pin order files: [lrange $unplaced 0 9]"
}
