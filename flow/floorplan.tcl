# Block outline

# Bar cells before the flow's first repair
# The floorplan step sizes and swaps cells before it reads DONT_USE_CELLS.
set_dont_use $::env(DONT_USE_CELLS)

# Sum the synthesized cell and macro areas
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core at the target utilization
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / $aspect)}]
set width [expr {$aspect * $height}]

# Snap the core to whole rows and sites
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} { break }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set width [expr {round($width / $site_width) * $site_width}]

# Fit the height to the staging rows
# Macros sit on a grid that is both a whole number of rows and of M4 tracks, so
# their pins are on track. The core is made tall enough for the north row of
# staging macros to end less than one row below its edge.
set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set a [$site getHeight]
set b $m4_pitch
while {$b > 0} { lassign [list $b [expr {$a % $b}]] a b }
set macro_grid [ord::dbu_to_microns [expr {[$site getHeight] * $m4_pitch / $a}]]
set page_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
set rise [expr {ceil($page_height / $row_height) * $row_height - $page_height}]
set height [expr {$page_height + $rise + round(($height - $page_height - $rise) / $macro_grid) * $macro_grid}]

# Keep the outline fixed at RTL freeze
# The frozen netlist's outline stands in the settings, so that a later RTL
# change moves no edge, macro or pin of the block.
if {[info exists ::env(FLOORPLAN_CORE_SIZE)] && $::env(FLOORPLAN_CORE_SIZE) ne ""} {
  puts [format "outline: derived core %.3f x %.3f um, fixed core %s um" $width $height $::env(FLOORPLAN_CORE_SIZE)]
  lassign $::env(FLOORPLAN_CORE_SIZE) width height
}

# Hand the outline to the flow
# The flow runs initialize_floorplan right after this hook, from DIE_AREA and CORE_AREA.
set margin $::env(FLOORPLAN_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.0f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
