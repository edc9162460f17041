# Block timing model

# Load one corner only
# With a second corner loaded, its clock-to-output times leak into this one's
# model. The make target sets CORNERS to the one corner written here.
source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "timing model: one corner at a time, not '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the constraints and the extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Keep the clock source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Write the model
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name masonry_snb_$::env(CORNERS) -cell_name masonry_snb $::env(MODEL_LIB)
puts "timing model: wrote $::env(MODEL_LIB)"
