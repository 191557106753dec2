source [file join [file dirname [info script]] input_diodes.tcl]

# TopMetal1 has no capacity for signals, for the reason given in fastroute.tcl.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0

# Crowding Metal2 slows detailed routing most, so it gets the largest reserve. Metal5 keeps every track,
# because the write bus fills a third of them in the band over C and the rows under B.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
