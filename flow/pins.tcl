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

# Find the M6 tracks clear of the grid's straps
# The straps run across the whole core, over the macros too, so a pin on a
# track under one could not leave the edge on M6.
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set m6_clearance [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m6} {
        lappend straps [list [expr {[$shape yMin] - $m6_clearance}] [expr {[$shape yMax] + $m6_clearance}]]
      }
    }
  }
}
set free_m6 {}
foreach y [[$block findTrackGrid $m6] getGridY] {
  set clear 1
  foreach strap $straps {
    if {$y > [lindex $strap 0] && $y < [lindex $strap 1]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free_m6 [ord::dbu_to_microns $y]
  }
}
puts "pins: [llength $free_m6] M6 tracks clear of the straps, [llength $straps] straps"

# Keep every other track, so that neighbouring pins leave a track between them
proc every_other {tracks low high pitch} {
  set kept {}
  set last -1e9
  foreach y [lsort -real $tracks] {
    if {$y >= $low && $y <= $high && $y - $last >= 2 * $pitch - 1e-6} {
      lappend kept $y
      set last $y
    }
  }
  return $kept
}

# Place the AXI and doorbell pins level with the trunk
# M4 can leave the edge only between the two stacks, whose obstructions cover
# M1 to M4, so the M4 pins fill that gap. The rest go on M6, nearest the trunk
# first, over the stacks where the gap runs out. Ports keep the order of the
# pin order file from south to north.
set east [read_pin_order $::env(PIN_ORDER_DIR)/east.txt]
set ports [dict get $east stacks]
set m4 [$tech findLayer M4]
set m4_pitch [ord::dbu_to_microns [$m4 getPitch]]
set m6_pitch [ord::dbu_to_microns [$m6 getPitch]]
set m4_tracks [lmap y [[$block findTrackGrid $m4] getGridY] {ord::dbu_to_microns $y}]
set slots {}
foreach y [every_other $m4_tracks $gap_low $gap_high $m4_pitch] {
  lappend slots [list $y M4]
}
set gap_middle [expr {($gap_low + $gap_high) / 2.0}]
set m6_slots {}
foreach y [every_other $free_m6 $core_ly $core_uy $m6_pitch] {
  lappend m6_slots [list $y M6 [expr {abs($y - $gap_middle)}]]
}
set needed [expr {[llength $ports] - [llength $slots]}]
if {$needed > [llength $m6_slots]} {
  error "pins: [llength $ports] east ports, room for [expr {[llength $slots] + [llength $m6_slots]}]"
}
foreach slot [lrange [lsort -real -index 2 $m6_slots] 0 [expr {$needed - 1}]] {
  lappend slots [lrange $slot 0 1]
}
set slots [lsort -real -index 0 $slots]
for {set index 0} {$index < [llength $ports]} {incr index} {
  lassign [lindex $slots $index] y layer
  place_pin -pin_name [lindex $ports $index] -layer $layer -location [list $::die_ux $y] -force_to_die_boundary
}
set m4_count [llength [lsearch -all -index 1 $slots M4]]
puts [format "pins: %d on the east edge from %.2f to %.2f um, %d on M4 between the stacks and %d on M6" \
  [llength $ports] [lindex $slots 0 0] [lindex $slots end 0] $m4_count [expr {[llength $ports] - $m4_count}]]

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
