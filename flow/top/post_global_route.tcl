# The extra SRAM hold margin of cts.tcl served the repairs only, and the saved constraints go without it.
unset_clock_uncertainty -hold [get_pins u_resolve.u_*_ram.u_macro/A_CLK]
