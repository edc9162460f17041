# Synthesis for the layout flow

lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(NUM_CORES)

# Read the slow corner, LVT first
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read the macros last
set macros {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64 fakeram_32x46}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Read wires and pins
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar cells
# Every flop must have a scan twin with the same clock edge, so DFFHQx4 and the
# negative-edge and latch cells are barred. The kit update removes SLVT flops
# and the xp cells, so they are barred too, and RVT flops go to keep flops on LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICGx*DC_* DFF*_ASAP7_75t_SL DFF*_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep registers and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

# Read the design
read_rtl -top masonry_snb {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Synthesize
puts "synthesizing [llength $sources] files into $out_dir"
synthesize -effort high -stages $out_dir/stages

# Report
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_results

# Write the netlist and the flow's SDC
write_netlist $out_dir/masonry_snb.v
file copy -force $sdc $out_dir/masonry_snb.sdc
puts "wrote $out_dir/masonry_snb.v"
