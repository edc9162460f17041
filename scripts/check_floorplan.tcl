# Floorplan and scan check

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc pass {message} {
  puts "ok:   $message"
}

# Read the flow's settings
set settings [dict create]
set file [open $::env(CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $file
foreach name {FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT MACRO_HALO MAX_ROUTING_LAYER SCAN_CHAINS} {
  if {![dict exists $settings $name]} {
    puts "FAIL: $name is not set in $::env(CONFIG)"
    exit 1
  }
}

# Read the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64 fakeram_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts "checking [file tail $::env(DEF)]: core [format %.2f $core_width] x [format %.2f $core_height] um"

# Check the outline and the utilization
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - [dict get $settings FLOORPLAN_ASPECT]) > 0.015} {
  fail [format "core aspect %.3f, not %s with long edges north and south" $aspect [dict get $settings FLOORPLAN_ASPECT]]
} else {
  pass [format "core aspect %.3f" $aspect]
}
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set target [dict get $settings FLOORPLAN_UTILIZATION]

# Allow for the cells that the flow adds
# The outline is sized on the synthesized netlist. Scan flops, taps and the
# placement's buffers add a few points by placement, and the clock tree and the
# hold buffers one to three more by the routed layout.
set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "placed"}]
set allowance [dict get {placed 6.0 routed 8.0} $stage]
if {$utilization < $target - 1.0 || $utilization > $target + $allowance} {
  fail [format "utilization %.1f%% of the %s core, target %s%% (allowed %s to %s)" $utilization $stage $target [expr {$target - 1}] [expr {$target + $allowance}]]
} else {
  pass [format "utilization %.1f%% of the %s core (target %s%%, at most %s)" $utilization $stage $target [expr {$target + $allowance}]]
}

# Check the core against the outline fixed at RTL freeze
if {[dict exists $settings FLOORPLAN_CORE_SIZE]} {
  lassign [dict get $settings FLOORPLAN_CORE_SIZE] frozen_width frozen_height
  if {abs($core_width - $frozen_width) > 0.001 || abs($core_height - $frozen_height) > 0.001} {
    fail [format "core %.3f x %.3f um, the outline fixed at RTL freeze is %s x %s um" $core_width $core_height $frozen_width $frozen_height]
  } else {
    pass "core equals the outline fixed at RTL freeze"
  }
}

# Check the macros: orientation, grid, fixed and inside the core
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set bad_macros 0
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  if {$orientation ni {R0 MY}} {
    fail "macro $name is $orientation, only R0 and MY are allowed"
    incr bad_macros
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
    incr bad_macros
  }
  if {($x - [$core xMin]) % $site_width != 0 || ($y - [$core yMin]) % $row_height != 0} {
    fail "macro $name at [um $x] [um $y] is off the placement grid"
    incr bad_macros
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
    incr bad_macros
  }
}
set file [open $::env(PACKAGE)]
set found [regexp {NUM_PAGES\s*=\s*(\d+)} [read $file] -> pages]
close $file
if {!$found} {
  puts "FAIL: no NUM_PAGES in $::env(PACKAGE)"
  exit 1
}
set planned [expr {$pages + 8}]
if {[llength $macros] != $planned} {
  fail "[llength $macros] macros, the plan has $planned ($pages staging pages and 8 others)"
} elseif {$bad_macros == 0} {
  pass "$planned macros R0 or MY, fixed, on the grid, inside the core"
}

# Check the halos: a placement blockage around each macro and no cell inside it
set halo [ord::microns_to_dbu [dict get $settings MACRO_HALO]]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halos {}
foreach inst $macros {
  set box [$inst getBBox]
  set want [list [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
  set covered 0
  foreach b $blockages {
    if {[lindex $b 0] <= [lindex $want 0] && [lindex $b 1] <= [lindex $want 1] &&
        [lindex $b 2] >= [lindex $want 2] && [lindex $b 3] >= [lindex $want 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "macro [$inst getName] has no placement blockage over its [um $halo] um halo"
  }
  lappend halos [concat $want [list [$inst getName]]]
}
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach h $halos {
    lassign $h x1 y1 x2 y2 name
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      if {$intruders < 5} {
        fail "cell [$inst getName] lies in the halo of $name"
      }
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells in macro halos"
} else {
  pass "[llength $halos] macro halos of [um $halo] um free of cells"
}

# Check the pin sides against the pin order files
set sides [dict create west xMin east xMax north yMax]
set listed [dict create]
foreach side {west east north} {
  set file [open $::env(PIN_ORDER_DIR)/$side.txt]
  set ports {}
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] in {"#" "["}} {
      continue
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports "$bus\[$bit\]"
      }
    } else {
      lappend ports $line
    }
  }
  close $file
  set wrong 0
  foreach port $ports {
    dict set listed $port $side
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      fail "$side.txt names $port, which is no port"
      incr wrong
      continue
    }
    set box [$bterm getBBox]
    set edge [dict get $sides $side]
    if {[$box $edge] != [$die $edge]} {
      fail "port $port is not on the $side edge"
      incr wrong
    }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [[$shape getTechLayer] getRoutingLevel]
        if {$layer > [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]} {
          fail "port $port is on [[$shape getTechLayer] getName], above the signal layers"
          incr wrong
        }
      }
    }
  }
  if {$wrong == 0} {
    pass "[llength $ports] ports on the $side edge as $side.txt orders them"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    fail "port [$bterm getName] is in no pin order file"
  }
}

# Check that neighbouring pins on one layer leave a track free between them
set positions [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$shape xMax] == [$die xMax] || [$shape xMin] == [$die xMin]} {
        dict lappend positions "[expr {[$shape xMax] == [$die xMax] ? "east" : "west"}] $layer" [expr {([$shape yMin] + [$shape yMax]) / 2}]
      } elseif {[$shape yMax] == [$die yMax]} {
        dict lappend positions "north $layer" [expr {([$shape xMin] + [$shape xMax]) / 2}]
      }
    }
  }
}
set crowded 0
dict for {key places} $positions {
  lassign $key side layer
  set pitch [[$tech findLayer $layer] getPitch]
  set places [lsort -integer $places]
  set closest [expr {2 * $pitch}]
  foreach a [lrange $places 0 end-1] b [lrange $places 1 end] {
    set closest [expr {min($closest, $b - $a)}]
  }
  if {$closest < 2 * $pitch} {
    fail "pins on the $side edge on $layer only [format %.3f [um $closest]] um apart, under two tracks ([format %.3f [um [expr {2 * $pitch}]]] um)"
    incr crowded
  } else {
    puts [format "      %d pins on the %s edge on %s, at least %.3f um apart" [llength $places] $side $layer [um $closest]]
  }
}
if {$crowded == 0} {
  pass "pins on every edge leave a track free between neighbours"
}

# Check the routing layers and the reserved M7 tracks
set top [dict get $settings MAX_ROUTING_LAYER]
if {[[$tech findLayer $top] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
  fail "signals may route up to $top, above M7"
} else {
  pass "signals route up to $top"
}
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set blocked [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set missing 0
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  if {![dict exists $blocked [lindex $tracks $index]]} {
    incr missing
  }
}
if {$missing > 0 || [dict size $blocked] == 0} {
  fail "$missing of the reserved M7 tracks have no blockage across the die"
} else {
  pass "[dict size $blocked] M7 tracks (one in three) blocked across the die"
}
set overlaps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m7} {
        continue
      }
      foreach x [dict keys $blocked] {
        if {[$shape xMin] < $x + [$m7 getWidth] && [$shape xMax] > $x - [$m7 getWidth]} {
          incr overlaps
        }
      }
    }
  }
}
if {$overlaps > 0} {
  fail "$overlaps supply shapes on M7 lie on or against a reserved track"
} else {
  pass "no supply shape on a reserved M7 track"
}

# Follow nets through buffers and inverters
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc loads_of {net} {
  set loads {}
  set ports {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $ports]
}
proc driver_of {net} {
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $inst
    }
  }
  return ""
}

# Check the scan chains
set domains {}
foreach spec [dict get $settings SCAN_CHAINS] {
  lassign [split $spec :] port count
  for {set k 0} {$k < $count} {incr k} {
    lappend domains $port
  }
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched 0
set lengths [dict create]
for {set chain 0} {$chain < [llength $domains]} {incr chain} {
  set domain [lindex $domains $chain]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $chain: scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last "NULL"
  set broken 0
  while {1} {
    lassign [loads_of $net] loads ports
    if {"scan_out\[$chain\]" in $ports} {
      break
    }
    set next {}
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      fail "chain $chain: [llength $next] scan inputs after [expr {$last eq "NULL" ? "scan_in" : [$last getName]}]"
      set broken 1
      break
    }
    set last [lindex $next 0]
    set clock [driver_of [[$last findITerm CLK] getNet]]
    if {$clock ne $domain} {
      fail "chain $chain: [$last getName] is clocked by $clock, not $domain"
      set broken 1
    }
    incr length
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL" || $length > $scan_flops} {
      fail "chain $chain: broken after [$last getName]"
      set broken 1
      break
    }
  }
  if {$broken} {
    continue
  }
  set source [driver_of [[$last findITerm D] getNet]]
  if {$source ne "" && [string match SDF* [[$source getMaster] getName]] &&
      [driver_of [[$source findITerm CLK] getNet]] ne $domain} {
    fail "chain $chain ends on [$last getName], the first stage of a synchronizer"
  }
  dict lappend lengths $domain $length
  incr stitched $length
  puts [format "      chain %d on %-8s %5d flops, ends on %s" $chain $domain $length [$last getName]]
}
dict for {domain counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > 1} {
    fail "chains on $domain are not balanced: $counts"
  }
}
if {$stitched != $scan_flops} {
  fail "$stitched of $scan_flops scan flops are on a chain"
} else {
  pass "[llength $domains] chains hold all $scan_flops scan flops, each within its clock domain"
}

# Check that each output port has a driver of its own (routed layout)
# The net at an output port carries the port alone, driven by a buffer or an
# inverter, so the load outside the block does not slow paths inside it. A
# port tied to a constant is left out. The placed layout is not checked: the
# scan ports get their buffers with the clock tree.
if {$stage eq "routed"} {
  set shared {}
  set outputs 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    incr outputs
    set driver NULL
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr others
      }
    }
    if {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
      continue
    }
    incr others [expr {[llength [$net getBTerms]] - 1}]
    if {$driver eq "NULL" || ![is_repeater $driver] || $others > 0} {
      set what [expr {$driver eq "NULL" ? "no cell" : [[$driver getMaster] getName]}]
      lappend shared "[$bterm getName] ($what, $others other loads)"
    }
  }
  if {[llength $shared] > 0} {
    fail "[llength $shared] of $outputs output ports share their driver or lack a buffer: [join $shared {, }]"
  } else {
    pass "each of $outputs output ports has a buffer or inverter that drives it alone"
  }
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
