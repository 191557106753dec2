# The extra SRAM and header hold margins of cts.tcl served the repairs only, and the saved constraints go without
# them.
unset_clock_uncertainty -hold [get_pins u_sram_*.u_macro/A_CLK]
set ::clock_tree_built 1
source $::env(LOOKUP_SDC)

# SLEW AND LOAD AFTER HOLD REPAIR
# Hold repair puts delay cells on SRAM inputs, and extraction found twice the wire load that global routing had
# estimated on one of them (u_sram_c A_ADDR[9] at 0.849 ns against its 0.595 ns limit). Slew and load are
# repaired once more after hold repair, with a margin for that error and the stage's slew aim.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 40
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
