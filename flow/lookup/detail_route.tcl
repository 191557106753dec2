# The global router lists TopMetal1 with no capacity (fastroute.tcl), and the detailed router would otherwise take
# it as its top layer. Its own layer options are refused (DRT-0509), so the layers are set here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
