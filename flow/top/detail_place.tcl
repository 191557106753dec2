# TIMING REPAIR
# The stock flow repairs setup only after the clock tree. The top's spine nets run up to 3.5 mm (scan enable and
# test mode to the bus strips, the broadcasts to the outer partitions), and repair_design buffers them for slew
# alone, so setup is repaired here and the placement figures mean something.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement

# SUPPLIES
# Port buffers, repair buffers and rewired scan cells have no supply connection until this point.
global_connect
