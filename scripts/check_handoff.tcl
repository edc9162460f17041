# Hand-off view check

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc pass {message} {
  puts "ok:   $message"
}
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set views $::env(HANDOFF)
set corners $::env(CORNERS)
puts "checking the hand-off views in $views for corners $corners"

# Check that every view is there and not empty
set names {masonry_snb.gds masonry_snb.v masonry_snb.lef func.sdc shift.sdc pins/west.txt pins/east.txt pins/north.txt}
foreach corner $corners {
  lappend names masonry_snb_$corner.lib masonry_snb_$corner.spef
}
set missing 0
foreach name $names {
  if {![file exists $views/$name]} {
    fail "$name is missing"
    incr missing
  } elseif {[file size $views/$name] == 0} {
    fail "$name is empty"
    incr missing
  } else {
    pass [format "%-24s %12d bytes" $name [file size $views/$name]]
  }
}
if {$missing > 0} {
  puts "handoff check failed: $missing views missing or empty"
  exit 1
}

# Check that the GDS ends with its library's end record
# A stream may be padded with zeros after ENDLIB (0004 0400).
set file [open $views/masonry_snb.gds rb]
seek $file -4096 end
set tail [read $file]
close $file
if {[regexp {\x00\x04\x04\x00\x00*$} $tail]} {
  pass "GDS ends with ENDLIB"
} else {
  binary scan [string range $tail end-7 end] H16 last_bytes
  fail "GDS does not end with ENDLIB (last bytes $last_bytes), so it is cut short"
}

# Check that the netlist and the parasitics are complete
set netlist [read_text $views/masonry_snb.v]
if {[regexp {module masonry_snb\s*\(} $netlist] && [regexp {endmodule\s*$} $netlist]} {
  pass "netlist holds module masonry_snb through its endmodule"
} else {
  fail "netlist lacks module masonry_snb or its endmodule"
}
foreach corner $corners {
  set spef $views/masonry_snb_$corner.spef
  set file [open $spef]
  set head [read $file 200]
  seek $file -200 end
  set tail [read $file]
  close $file
  set nets [exec grep -c {^\*D_NET} $spef]
  set ends [exec grep -c {^\*END} $spef]
  if {[string match {\*SPEF*} $head] && [regexp {\*END\s*$} $tail] && $nets > 0 && $nets == $ends} {
    pass "masonry_snb_$corner.spef: $nets nets, each closed by *END"
  } else {
    fail "masonry_snb_$corner.spef: $nets nets and $ends *END lines, or no SPEF header or closing *END"
  }
}

# Check that the constraints and pin orders are the project's own
foreach {name source} {func.sdc constraints/func.sdc shift.sdc constraints/shift.sdc
  pins/west.txt flow/pins/west.txt pins/east.txt flow/pins/east.txt pins/north.txt flow/pins/north.txt} {
  if {[read_text $views/$name] eq [read_text $source]} {
    pass "$name equals $source"
  } else {
    fail "$name differs from $source"
  }
}

# Collect the block's port bits from the netlist
set header [string range $netlist 0 [string first "\n\n" $netlist [string first "module masonry_snb" $netlist]]]
set ports [dict create]
foreach {- direction range names} [regexp -all -inline {\n\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);} $header] {
  foreach name [split [string map {" " ""} $names] ","] {
    if {$range eq ""} {
      dict set ports $name $direction
    } else {
      regexp {\[(\d+):(\d+)\]} $range -> high low
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
}
if {[dict size $ports] == 0} {
  fail "no ports found in the netlist's module header"
} else {
  pass "netlist: [dict size $ports] port bits"
}

# Read the routed block and the abstract back
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
if {[catch {read_lef $views/masonry_snb.lef} message]} {
  fail "abstract does not read: $message"
}
set master [[ord::get_db] findMaster masonry_snb]
if {$master eq "NULL"} {
  fail "abstract holds no macro masonry_snb"
  puts "handoff check failed: $failures problems"
  exit 1
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
if {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]} {
  pass "abstract outline [um [$master getWidth]] x [um [$master getHeight]] um equals the die"
} else {
  fail "abstract outline [um [$master getWidth]] x [um [$master getHeight]] um, die [um [$die dx]] x [um [$die dy]] um"
}

# Check the abstract's pins against the netlist's ports
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
set unmatched [lmap name [dict keys $ports] {
  if {[$master findMTerm $name] ne "NULL"} continue
  set name
}]
if {$signal_pins == [dict size $ports] && [llength $unmatched] == 0} {
  pass "abstract: $signal_pins signal pins, one for each port bit of the netlist"
} else {
  fail "abstract: $signal_pins signal pins for [dict size $ports] port bits, [llength $unmatched] ports without a pin ([lrange $unmatched 0 4])"
}

# Check each pin's layer and edge against the routed block
# The abstract's origin is the die's lower left corner.
proc edge_of {layer_box die} {
  lassign $layer_box - x_low y_low x_high y_high
  set edges {}
  if {$x_low <= [$die xMin]} { lappend edges west }
  if {$x_high >= [$die xMax]} { lappend edges east }
  if {$y_low <= [$die yMin]} { lappend edges south }
  if {$y_high >= [$die yMax]} { lappend edges north }
  return $edges
}
set moved {}
set sides [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} continue
  set placed {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend placed [list [lindex $shape 0] [edge_of $shape $die]]
    }
  }
  set abstract {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set shape [list [[$box getTechLayer] getName] [expr {[$box xMin] + [$die xMin]}] [expr {[$box yMin] + [$die yMin]}] \
        [expr {[$box xMax] + [$die xMin]}] [expr {[$box yMax] + [$die yMin]}]]
      lappend abstract [list [lindex $shape 0] [edge_of $shape $die]]
    }
  }
  if {[lsort $placed] ne [lsort $abstract]} {
    lappend moved "$name (layout $placed, abstract $abstract)"
  }
  foreach pin $abstract {
    dict incr sides "[lindex $pin 1] [lindex $pin 0]"
  }
}
if {[llength $moved] == 0} {
  pass "abstract: every signal pin on the routed block's edge and layer ([join [lmap {side count} $sides {string cat "$count $side"}] {, }])"
} else {
  fail "abstract: [llength $moved] pins off their layer or edge, such as [lindex $moved 0]"
}

# Check the supply pins on M8 and M9
foreach {name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  set layers {}
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  if {$mterm ne "NULL" && [$mterm getSigType] eq $type && [dict exists $layers M8] && [dict exists $layers M9]} {
    pass "abstract: $name is a $type pin with [dict get $layers M8] M8 and [dict get $layers M9] M9 shapes"
  } else {
    fail "abstract: $name is no $type pin on M8 and M9 (layers: $layers)"
  }
}

# Check the M7 obstruction against the tracks reserved for the chip top
# A top wire on a reserved track needs the minimum spacing clear on both
# sides. Every other track is the block's and must stay blocked.
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set obstruction {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $m7} {
    lappend obstruction [list [expr {[$box xMin] + [$die xMin]}] [expr {[$box xMax] + [$die xMin]}] \
      [expr {[$box yMin] + [$die yMin]}] [expr {[$box yMax] + [$die yMin]}]]
  }
}
set obstruction [lsort -integer -index 0 $obstruction]
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set half_width [expr {[$m7 getWidth] / 2}]
set covered_reserved 0
set open_block 0
set index 0
foreach x $tracks {
  if {$index % 3 == 0} {
    set low [expr {$x - $clearance}]
    set high [expr {$x + $clearance}]
  } else {
    set low [expr {$x - $half_width}]
    set high [expr {$x + $half_width}]
  }
  set hit 0
  foreach box $obstruction {
    lassign $box x_low x_high y_low y_high
    if {$x_low >= $high} break
    if {$x_high > $low} {
      if {$index % 3 != 0 && $x_low <= $low && $x_high >= $high && $y_low <= [$die yMin] && $y_high >= [$die yMax]} {
        set hit 1
        break
      } elseif {$index % 3 == 0} {
        set hit 1
        break
      }
    }
  }
  if {$index % 3 == 0 && $hit} {
    incr covered_reserved
  } elseif {$index % 3 != 0 && !$hit} {
    incr open_block
  }
  incr index
}
set reserved [expr {([llength $tracks] + 2) / 3}]
if {[llength $obstruction] == 0} {
  fail "abstract: no M7 obstruction"
} elseif {$covered_reserved == 0} {
  pass "abstract: all $reserved reserved M7 tracks free with [um $clearance] um each side, [llength $obstruction] M7 obstruction rectangles"
} else {
  fail "abstract: M7 obstruction covers $covered_reserved of the $reserved reserved tracks"
}
if {$open_block == 0} {
  pass "abstract: all [expr {[llength $tracks] - $reserved}] block M7 tracks blocked over the die's height"
} else {
  fail "abstract: $open_block block M7 tracks left open"
}

# Parse a Liberty table's index and values
proc table_of {text templates} {
  regexp {^\s*(\w+)} $text -> template
  set table [dict create variable_1 "" variable_2 "" index_1 {} index_2 {}]
  if {[dict exists $templates $template]} {
    set table [dict merge $table [dict get $templates $template]]
  }
  foreach key {index_1 index_2} {
    if {[regexp "$key\\s*\\(\\s*\"(\[^\"\]*)\"" $text -> list]} {
      dict set table $key [split [string map {" " ""} $list] ","]
    }
  }
  regexp {values\s*\((.*)\)\s*;} $text -> values
  set rows {}
  foreach row [regexp -all -inline {"[^"]*"} $values] {
    lappend rows [split [string map {" " "" "\"" ""} $row] ","]
  }
  dict set table values $rows
  return $table
}

# Interpolate along one index, linearly beyond its ends
proc bracket {index value} {
  set last [expr {[llength $index] - 1}]
  if {$last < 1} {
    return [list 0 0 0.0]
  }
  set i 0
  while {$i < $last - 1 && [lindex $index $i+1] < $value} {
    incr i
  }
  set low [lindex $index $i]
  set high [lindex $index $i+1]
  return [list $i [expr {$i + 1}] [expr {($value - $low) / double($high - $low)}]]
}

# Look a table up at a clock slew and an output load
proc lookup {table slew load} {
  set point [dict create input_net_transition $slew total_output_net_capacitance $load]
  set x [expr {[dict exists $point [dict get $table variable_1]] ? [dict get $point [dict get $table variable_1]] : 0}]
  set y [expr {[dict exists $point [dict get $table variable_2]] ? [dict get $point [dict get $table variable_2]] : 0}]
  lassign [bracket [dict get $table index_1] $x] i0 i1 fx
  lassign [bracket [dict get $table index_2] $y] j0 j1 fy
  set rows [dict get $table values]
  if {[llength $rows] == 1 && [llength [dict get $table index_1]] > 1} {
    set rows [lmap value [lindex $rows 0] {list $value}]
  }
  set v00 [lindex $rows $i0 $j0]
  set v01 [lindex $rows $i0 $j1]
  set v10 [lindex $rows $i1 $j0]
  set v11 [lindex $rows $i1 $j1]
  return [expr {(1 - $fx) * ((1 - $fy) * $v00 + $fy * $v01) + $fx * ((1 - $fy) * $v10 + $fy * $v11)}]
}

# Read each timing model's ports and clk_core arcs
# The model writer puts the early arc in the timing group with an sdf_cond,
# and the late one in the group without.
set slew 40.0
set load 23.04
set clock_to_output [dict create]
set minimum_period [dict create]
foreach corner $corners {
  set lib $views/masonry_snb_$corner.lib
  if {[catch {read_liberty $lib} message]} {
    fail "masonry_snb_$corner.lib does not read: $message"
    continue
  }
  set text [read_text $lib]
  set templates [dict create]
  foreach {- name body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $text] {
    set template [dict create]
    foreach key {variable_1 variable_2} {
      if {[regexp "$key\\s*:\\s*(\\w+)" $body -> variable]} {
        dict set template $key $variable
      }
    }
    foreach key {index_1 index_2} {
      if {[regexp "$key\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> list]} {
        dict set template $key [split [string map {" " ""} $list] ","]
      }
    }
    dict set templates $name $template
  }
  set start [string first {cell ("masonry_snb")} $text]
  if {$start < 0} {
    set start [string first {cell(masonry_snb)} $text]
  }
  if {$start < 0} {
    fail "masonry_snb_$corner.lib holds no cell masonry_snb"
    continue
  }
  set pins [dict create]
  set arcs 0
  set pin_starts {}
  foreach {whole name} [regexp -all -indices -inline {\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} [string range $text $start end]] {
    lassign $name first last
    lappend pin_starts [list [string range $text $start+$first $start+$last] [expr {$start + [lindex $whole 1]}]]
  }
  for {set k 0} {$k < [llength $pin_starts]} {incr k} {
    lassign [lindex $pin_starts $k] name from
    set to [expr {$k + 1 < [llength $pin_starts] ? [lindex $pin_starts $k+1 1] : [string length $text]}]
    set body [string range $text $from $to]
    regexp {direction\s*:\s*(\w+)} $body -> direction
    dict set pins $name $direction
    set groups [regexp -all -indices -inline {timing\s*\(\s*\)\s*\{} $body]
    for {set g 0} {$g < [llength $groups]} {incr g} {
      set g_from [lindex $groups $g 1]
      set g_to [expr {$g + 1 < [llength $groups] ? [lindex $groups $g+1 0] : [string length $body]}]
      set timing [string range $body $g_from $g_to]
      if {[regexp {timing_type\s*:\s*minimum_period} $timing] && [regexp {rise_constraint[^\}]*values\s*\(\s*"([^"]+)"} $timing -> period]} {
        dict set minimum_period $corner $name $period
      }
      if {![regexp {related_pin\s*:\s*"clk_core"} $timing]} continue
      incr arcs
      if {$direction ne "output" || ![regexp {timing_type\s*:\s*rising_edge} $timing]} continue
      if {![regexp {cell_rise\s*\(([^\}]*)\}} $timing -> table]} continue
      set kind [expr {[regexp {sdf_cond} $timing] ? "early" : "late"}]
      dict set clock_to_output $corner $kind $name [lookup [table_of $table $templates] $slew $load]
    }
  }
  set absent [lmap name [dict keys $ports] {
    if {[dict exists $pins $name] && [dict get $pins $name] eq [dict get $ports $name]} continue
    set name
  }]
  set extra [expr {[dict size $pins] - [dict size $ports] + [llength $absent]}]
  if {[llength $absent] == 0 && $extra == 0} {
    pass "masonry_snb_$corner.lib: cell masonry_snb with all [dict size $pins] ports in their directions"
  } else {
    fail "masonry_snb_$corner.lib: [llength $absent] ports missing or turned ([lrange $absent 0 4]), $extra pins beyond the netlist's"
  }
  set outputs [expr {[dict exists $clock_to_output $corner late] ? [dict size [dict get $clock_to_output $corner late]] : 0}]
  if {$arcs > 0 && $outputs > 0} {
    pass "masonry_snb_$corner.lib: $arcs arcs related to clk_core, clock-to-output on $outputs outputs"
  } else {
    fail "masonry_snb_$corner.lib: $arcs arcs related to clk_core, clock-to-output on $outputs outputs"
  }
}

# Compare the fast corner's times with the slow corner's
# A fast model that was written with the slow corner loaded as well takes some
# slow times, which would hide hold misses at the chip top.
if {"slow" in $corners && "fast" in $corners} {
  foreach kind {early late} {
    set faster 0
    set compared 0
    set example ""
    if {[dict exists $clock_to_output slow $kind] && [dict exists $clock_to_output fast $kind]} {
      dict for {name slow} [dict get $clock_to_output slow $kind] {
        if {![dict exists $clock_to_output fast $kind $name]} continue
        set fast [dict get $clock_to_output fast $kind $name]
        incr compared
        if {$fast < $slow} {
          incr faster
        }
        if {$example eq ""} {
          set example [format "%s %.1f ps fast, %.1f ps slow" $name $fast $slow]
        }
      }
    }
    if {$compared > 0 && $faster == $compared} {
      pass "clock-to-output ($kind, $slew ps clock slew, $load fF): fast below slow on all $compared outputs, such as $example"
    } else {
      fail "clock-to-output ($kind, $slew ps clock slew, $load fF): fast below slow on $faster of $compared outputs ($example)"
    }
  }
  foreach clock {clk_core clk_link clk_apb} {
    if {![dict exists $minimum_period slow $clock] || ![dict exists $minimum_period fast $clock]} {
      fail "minimum period of $clock missing from a timing model"
      continue
    }
    set slow [dict get $minimum_period slow $clock]
    set fast [dict get $minimum_period fast $clock]
    if {$fast < $slow} {
      pass [format "minimum period of %s: %.1f ps fast, %.1f ps slow" $clock $fast $slow]
    } else {
      fail [format "minimum period of %s: %.1f ps fast, not below %.1f ps slow" $clock $fast $slow]
    }
  }
} else {
  fail "corners $corners lack slow or fast, so the corners are not compared"
}

if {$failures > 0} {
  puts "handoff check failed: $failures problems"
  exit 1
}
puts "handoff check passed"
