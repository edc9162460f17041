# Frozen layout seeded with banned cells

read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set limit $::env(SEED_COUNT)

# Swap a few cells of each kind for a banned twin of the same pins
# The AOI and OAI gates go to xp33 in their own Vt and the scan flops to SLVT.
# Their nets are routed again, so that the seeded layout is as clean as a
# layout built with those cells.
global_route -start_incremental
set seeded [dict create]
set touched [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^((?:AOI|OAI)\d+)x1(_ASAP7_75t_\w+)$} $master -> stem vt]} {
    set banned ${stem}xp33$vt
  } elseif {[regexp {^(SDFHx\d)_ASAP7_75t_L$} $master -> stem]} {
    set banned ${stem}_ASAP7_75t_SL
  } else {
    continue
  }
  set key [regsub {_ASAP7_75t_\w+$} $master ""]
  if {[dict exists $seeded $key] && [dict get $seeded $key] >= $limit} {
    continue
  }
  set twin [$db findMaster $banned]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  dict incr seeded $key
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
  puts "seed: [$inst getName] $master -> $banned"
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -verbose 1
dict for {key count} $seeded {
  puts "seed: $count cells of $key made banned"
}

write_db $::env(OUT)
puts "seed: wrote $::env(OUT)"
