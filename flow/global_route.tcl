# Global route layers

# Keep a quarter of each layer for the detailed router, but only a sixth of M6
# The grid's M6 straps are already taken off M6, which alone carries the
# crossbar and the east pins over the macro rows.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.15
