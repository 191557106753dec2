source $::env(PLATFORM_DIR)/setRC.tcl

# WIRE ESTIMATE
# The platform's figures give Metal2 and Metal3 2.5 to 3.9 times the resistance that the kit's extraction rules
# find on the routed top, so long clock branches were estimated up to 0.6 ns late and the tree matched the strips
# and the partition clock pins too early. These are the routed top's own figures from scripts/wire_rc.py: the
# median of nets with 90% of their length on one layer, and for signal nets the length-weighted mean of all,
# rounded up. Resistance is in kohm/um and capacitance in pF/um.
set_layer_rc -layer Metal2 -resistance 6.5E-04 -capacitance 1.01E-04
set_layer_rc -layer Metal3 -resistance 5.9E-04 -capacitance 1.85E-04
set_layer_rc -layer Metal4 -resistance 7.0E-04 -capacitance 7.7E-05
set_layer_rc -layer Metal5 -resistance 5.8E-04 -capacitance 1.59E-04
set_wire_rc -signal -resistance 7.9E-04 -capacitance 1.48E-04
set_wire_rc -clock -resistance 6.5E-04 -capacitance 1.70E-04
