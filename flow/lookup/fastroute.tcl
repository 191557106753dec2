# With Metal5 as its top layer, the global router takes Metal5 over the SRAMs away as well, and the bus band
# with it. TopMetal1 is listed with no capacity to avoid that. No signal is routed on it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0

# The placer reads these adjustments too, so they stay mild here. route_layers.tcl sets the graded ones.
set_global_routing_layer_adjustment Metal2-Metal4 0.3
set_global_routing_layer_adjustment Metal5 0.0
