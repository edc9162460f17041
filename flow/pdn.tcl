# Power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Reserve every third M7 track for the chip top
# Each blockage is 2 nm narrower than a wire, because the grid builder drops a
# strap on the next track when the gap to a blockage is only the minimum spacing.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set m7_grid [$block findTrackGrid $m7]
set m7_half [expr {[$m7 getWidth] / 2 - 1}]
set reserved 0
set tracks [$m7_grid getGridX]
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $m7 [expr {$x - $m7_half}] [$die yMin] [expr {$x + $m7_half}] [$die yMax]
  incr reserved
}
puts "pdn: $reserved of [llength $tracks] M7 tracks reserved for the chip top"

# Find the free M7 tracks for the grid's vias
# VDD takes the second track after a reserved one, and VSS the first track
# after the reserved one half a pitch on, so neither touches a reserved track.
set core_lx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set track_pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
set m7_width [ord::dbu_to_microns [$m7 getWidth]]
set m7_pitch [expr {2 * 4 * 3 * $track_pitch}]
set first 0
while {[ord::dbu_to_microns [lindex $tracks $first]] < $core_lx + 1.0} {
  incr first 3
}
set m7_offset [expr {[ord::dbu_to_microns [lindex $tracks [expr {$first + 2}]]] - $core_lx}]
set m7_spacing [expr {$m7_pitch / 2 - $track_pitch - $m7_width}]

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 4.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 4.2 -pitch 10.8 -offset 2.0

# Join the layers
# The cut pitches on V6 and V8 keep the via arrays clear of the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macros' M4 rails to the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
