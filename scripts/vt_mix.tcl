#!/usr/bin/env tclsh
# Threshold voltage mix

set slvt_limit 35.0

if {[llength $argv] != 1} {
  puts stderr "usage: vt_mix.tcl NETLIST"
  exit 1
}
set netlist [lindex $argv 0]
if {![file readable $netlist] || [file size $netlist] == 0} {
  puts stderr "vt-mix: missing netlist $netlist"
  exit 1
}

# Count the instances of each flavour
# Tap, filler and decap cells hold no logic, so they stay out of the total and
# the share of SLVT is taken over logic cells alone.
array set count {L 0 R 0 SL 0}
set physical 0
set macros 0
set unparsed 0
set line_number 0
set file [open $netlist r]
while {[gets $file line] >= 0} {
  incr line_number
  if {![regexp {^ [A-Za-z_]} $line]} {
    continue
  }
  if {[regexp {^ (input|output|inout|wire|assign) } $line]} {
    continue
  }
  if {![regexp {^ ([A-Za-z_][A-Za-z0-9_]*) (\\\S+|[A-Za-z_][A-Za-z0-9_]*) *\(} $line -> master name]} {
    puts stderr "vt-mix: unparsed line $line_number: $line"
    incr unparsed
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$} $master]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    incr count($flavour)
  } elseif {[regexp {^fake(ram|regfile)} $master]} {
    incr macros
  } else {
    puts stderr "vt-mix: unknown cell $master on line $line_number"
    incr unparsed
  }
}
close $file

# Check that the netlist was read whole
set total [expr {$count(L) + $count(R) + $count(SL)}]
if {$unparsed > 0} {
  puts stderr "vt-mix: FAILED, $unparsed lines not understood"
  exit 1
}
if {$total == 0} {
  puts stderr "vt-mix: FAILED, no cells found in $netlist"
  exit 1
}

# Report the shares
puts "vt-mix: $netlist"
puts [format "vt-mix: %d logic cells (%d tap, filler and decap cells and %d macros not counted)" $total $physical $macros]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  puts [format "vt-mix: %-4s %6d  %5.1f%%" $label $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
set slvt_percent [expr {100.0 * $count(SL) / $total}]
puts [format "FIGURE slvt_percent %.1f" $slvt_percent]

# Hold SLVT to its limit
if {$slvt_percent > $slvt_limit} {
  puts stderr [format "vt-mix: FAILED, SLVT is %.1f%% of instances, above %.0f%%" $slvt_percent $slvt_limit]
  exit 1
}
puts [format "vt-mix: passed, SLVT %.1f%% is within %.0f%%" $slvt_percent $slvt_limit]
