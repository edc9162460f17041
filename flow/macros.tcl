# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set ::core_lx [ord::dbu_to_microns [$core xMin]]
set ::core_ly [ord::dbu_to_microns [$core yMin]]
set ::core_ux [ord::dbu_to_microns [$core xMax]]
set ::core_uy [ord::dbu_to_microns [$core yMax]]
set row [lindex [$block getRows] 0]
set ::site_width [ord::dbu_to_microns [[$row getSite] getWidth]]

# Use a grid of whole rows and whole M4 tracks, so that the pins are on track
set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set a [[$row getSite] getHeight]
set b $m4_pitch
while {$b > 0} { lassign [list $b [expr {$a % $b}]] a b }
set ::grid [ord::dbu_to_microns [expr {[[$row getSite] getHeight] * $m4_pitch / $a}]]
set ::halo $::env(MACRO_HALO)
set channel 12.0

# Find macros by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Read a master's size
proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Place one macro on the grid, fix it and give it a halo
proc place_on_grid {name x y orientation} {
  set x [expr {$::core_lx + round(($x - $::core_lx) / $::site_width) * $::site_width}]
  set y [expr {$::core_ly + round(($y - $::core_ly) / $::grid) * $::grid}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x1 [expr {max($::core_lx, [ord::dbu_to_microns [$box xMin]] - $::halo)}]
  set y1 [expr {max($::core_ly, [ord::dbu_to_microns [$box yMin]] - $::halo)}]
  set x2 [expr {min($::core_ux, [ord::dbu_to_microns [$box xMax]] + $::halo)}]
  set y2 [expr {min($::core_uy, [ord::dbu_to_microns [$box yMax]] + $::halo)}]
  create_blockage -region [list $x1 $y1 $x2 $y2] -inst $name
  puts [format "macro %-40s %-17s %s at %.3f %.3f" $name [[$inst getMaster] getName] $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Find the last grid line that keeps a macro inside the north edge
proc north_y {height} {
  return [expr {$::core_ly + floor(($::core_uy - $height - $::core_ly) / $::grid + 1e-6) * $::grid}]
}

# Place the staging array
# Each column pair is a mirrored macro (pins east) and a plain one (pins west)
# around one channel; the backs of neighbouring pairs are two halos apart.
set pages [macros_of fakeram_256x128]
lassign [master_size fakeram_256x128] page_width page_height
set pairs [expr {([llength $pages] + 3) / 4}]
set pair_width [expr {2 * $page_width + $channel}]
set span [expr {$pairs * $pair_width + ($pairs - 1) * 2 * $::halo}]
set array_x0 [expr {$::core_lx + ($::core_ux - $::core_lx - $span) / 2.0}]
set north [north_y $page_height]
for {set index 0} {$index < [llength $pages]} {incr index} {
  set pair [expr {$index / 4}]
  set x [expr {$array_x0 + $pair * ($pair_width + 2 * $::halo)}]
  set y [expr {($index % 4) < 2 ? $::core_ly : $north}]
  if {$index % 2 == 0} {
    place_on_grid [lindex $pages $index] $x $y MY
  } else {
    place_on_grid [lindex $pages $index] [expr {$x + $page_width + $channel}] $y R0
  }
}

# Stack the submission ring in the south-east corner
lassign [master_size fakeram7_64x256] sq_width sq_height
set y $::core_ly
foreach name [macros_of fakeram7_64x256] {
  place_on_grid $name [expr {$::core_ux - $sq_width}] $y R0
  set y [expr {$y + ceil($sq_height / $::grid - 1e-6) * $::grid}]
}

# Stack the PRP lists and completion ring in the north-east corner
lassign [master_size fakeram_256x64] prp_width prp_height
set y [north_y $prp_height]
foreach name [macros_of fakeram_256x64] {
  place_on_grid $name [expr {$::core_ux - $prp_width}] $y R0
  set y [expr {$y - ceil($prp_height / $::grid - 1e-6) * $::grid}]
}
lassign [master_size fakeregfile_64x64] cq_width cq_height
set y [north_y $cq_height]
foreach name [macros_of fakeregfile_64x64] {
  place_on_grid $name [expr {$::core_ux - $prp_width - $channel - $cq_width}] $y R0
  set y [expr {$y - ceil($cq_height / $::grid - 1e-6) * $::grid}]
}

# Stack the tag contexts in the north-west corner
lassign [master_size fakeram_32x46] context_width context_height
set y [north_y $context_height]
foreach name [macros_of fakeram_32x46] {
  place_on_grid $name $::core_lx $y MY
  set y [expr {$y - ceil($context_height / $::grid - 1e-6) * $::grid}]
}
