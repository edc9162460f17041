# Block abstract

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# Find the M7 tracks reserved for the chip top
# The floorplan reserves every third track of the M7 grid, from its first. The
# free strip around each one reaches the near edges of the neighbouring tracks'
# wires, so a top wire on the track keeps the minimum spacing to the block.
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set reach [expr {$pitch - [$m7 getWidth] / 2}]
set strips {}
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  lappend strips [list [expr {$x - $reach}] [expr {$x + $reach}]]
}
puts "abstract: [llength $strips] of [llength $tracks] M7 tracks reserved, free strips [ord::dbu_to_microns [expr {2 * $reach}]] um wide"

# Check that the block's own M7 shapes keep out of the strips
proc strip_hits {strips x_low x_high} {
  incr ::m7_shapes
  set hits 0
  foreach strip $strips {
    lassign $strip low high
    if {$x_low < $high && $x_high > $low} {
      incr hits
    }
  }
  return $hits
}
proc via_hits {strips layer via x} {
  set hits 0
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      incr hits [strip_hits $strips [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
    }
  }
  return $hits
}
set m7_shapes 0
set intruders 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        if {[$shape getTechLayer] eq $m7} {
          incr intruders [strip_hits $strips [$shape xMin] [$shape xMax]]
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      incr intruders [via_hits $strips $m7 $via $origin]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          if {[$part getTechLayer] eq $m7} {
            incr intruders [strip_hits $strips [$part xMin] [$part xMax]]
          }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        incr intruders [strip_hits $strips [$box xMin] [$box xMax]]
      }
    }
  }
}
if {$intruders > 0} {
  error "abstract: $intruders of the block's $m7_shapes M7 shapes lie on the reserved tracks"
}
puts "abstract: none of the block's $m7_shapes M7 shapes lies on the reserved tracks"

# Write the abstract with every used layer blocked
set lef $::env(ABSTRACT_LEF)
write_abstract_lef -bloat_occupied_layers $lef.full

# Reopen the reserved tracks in the M7 obstruction
# The abstract writer blocks M7 across the whole die, so its M7 rectangles are
# replaced by the columns between the free strips.
set columns {}
set left [$die xMin]
foreach strip $strips {
  lassign $strip low high
  if {$low > $left} {
    lappend columns [list $left $low]
  }
  set left [expr {max($left, $high)}]
}
if {$left < [$die xMax]} {
  lappend columns [list $left [$die xMax]]
}
set input [open $lef.full]
set output [open $lef w]
set section ""
set layer ""
set replaced 0
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set section OBS
  } elseif {$section eq "OBS" && [lindex $words 0] eq "END"} {
    set section ""
  } elseif {$section eq "OBS" && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
    if {$layer eq "M7"} {
      puts $output $line
      foreach column $columns {
        lassign $column low high
        puts $output [format "      RECT %.4f %.4f %.4f %.4f ;" \
          [ord::dbu_to_microns [expr {$low - [$die xMin]}]] 0.0 \
          [ord::dbu_to_microns [expr {$high - [$die xMin]}]] [ord::dbu_to_microns [$die dy]]]
      }
      incr replaced
      continue
    }
  } elseif {$section eq "OBS" && $layer eq "M7" && [lindex $words 0] eq "RECT"} {
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $lef.full
if {$replaced != 1} {
  error "abstract: expected one M7 obstruction in the written abstract, found $replaced"
}
puts "abstract: wrote $lef with [llength $columns] M7 obstruction columns"
