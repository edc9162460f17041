# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64 fakeram_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Draw cells, macros and pins without the grid and the blockages
set options {}
foreach control {Nets/Power Nets/Ground Blockages/Routing Blockages/Placement} {
  lappend options -display_option [list $control false]
}
save_image -width 2400 {*}$options $::env(IMAGE)
puts "wrote $::env(IMAGE)"
