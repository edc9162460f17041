# Global route layers

# Keep a quarter of each layer for the detailed router, but only a sixth of M6
# The grid's M6 straps are already taken off M6, which alone carries the
# crossbar and the east pins over the macro rows.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.15

# Leave the scan inputs between flops out of this stage's repair
# Its single margin would pad them to the ports' margin. They are repaired to
# their own after it.
source [file join [file dirname [info script]] scan_inputs.tcl]
set_false_path -hold -to [chain_scan_inputs]

# Pad only the ends that miss hold in this stage's repair
# The routed layout is repaired on its extracted parasitics, so no hold slack
# is kept in hand here. The flow's own repair takes no extra options, so its
# helper is wrapped.
rename repair_timing_helper repair_timing_stage
proc repair_timing_helper {args} {
  repair_timing_stage {*}$args {*}$::env(HOLD_TOOL_ARGS)
}
