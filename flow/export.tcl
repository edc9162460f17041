# Layout export for checks and pictures

read_db $::env(ODB)
write_def $::env(DEF)
puts "wrote $::env(DEF)"
if {[info exists ::env(NETLIST)]} {
  write_verilog $::env(NETLIST)
  puts "wrote $::env(NETLIST)"
}
