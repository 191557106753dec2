# PORT BUDGETS ON THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only now. The SDC is read again
# with the tree marked as built, and setup and hold are repaired against it in place of the stock repair.
set ::clock_tree_built 1
source $::env(LOOKUP_SDC)
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder matches each SRAM to the gated register tree with a chain of delay buffers, and overshoots
# by up to two of them. Each SRAM's chain is shortened from its end until the clock pin is no later than half a
# buffer after the mean arrival at its own dout_q registers, which take A_DOUT one cycle later.
set block [ord::get_db_block]
set balance_tolerance 0.05
foreach macro {a b c} {
  set sram [$block findInst u_sram_$macro.u_macro]
  set clock_pin [$sram findITerm A_CLK]
  set capture {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {[$register findITerm CLK] ne "NULL" && [$register getMaster] ne [$sram getMaster]} {
        lappend capture [get_pins [$register getName]/CLK]
      }
    }
  }
  if {![llength $capture]} {
    utl::error FLW 951 "SRAM clock: no registers behind u_sram_$macro.u_macro/A_DOUT."
  }

  set removed 0
  while 1 {
    set total 0.0
    foreach pin $capture {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set register_arrival [expr {$total / [llength $capture]}]
    set sram_arrival [get_property [get_pins u_sram_$macro.u_macro/A_CLK] arrival_max_rise]
    if {$sram_arrival - $register_arrival <= $balance_tolerance} break

    set net [$clock_pin getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match delaybuf_* [$driver getName]] || [llength [$net getITerms]] != 2} break
    set upstream [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upstream
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    estimate_parasitics -placement
    incr removed
  }
  utl::info FLW 952 [format "SRAM clock u_sram_%s: %d delay buffers removed, pin %.3f ns, dout_q mean %.3f ns (slow)." \
    $macro $removed $sram_arrival $register_arrival]
}

# SRAM HOLD MARGIN
# At 1.08 V an SRAM input needs up to 0.92 ns of hold, and the placement and global-route estimates give its
# short data paths about twice the wire load that extraction finds. The SRAM clock pins therefore get 0.45 ns more
# hold uncertainty for the repairs here and at global route. post_global_route.tcl takes it away again, so it
# never reaches the final constraints.
set_clock_uncertainty -hold 0.5 [get_pins u_sram_*.u_macro/A_CLK]

# HEADER HOLD MARGIN
# The header inputs may arrive 0.2 ns before the registers' mean arrival, and their paths into the key builder are
# an input buffer and two gates long. On the first upright route two of them missed hold by up to 0.064 ns at the
# fast corner once extracted, where the repair at global route had left 0.05 ns. Their repair here and at global
# route therefore takes them 0.15 ns earlier still, and post_global_route.tcl reads the constraints again.
set_input_delay {*}[at_mean_arrival clk] -min [expr {$header_early - 0.15}] $header_inputs

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
