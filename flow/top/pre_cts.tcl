source [file join [file dirname [info script]] stock_calls.tcl]

# BUS STRIP FEEDS
# The tree builder balances every branch to its latest one, and the strips, 3.4 mm from the root, can be the
# latest. In one run it put 306 delay buffers on the other branches to match them, for a mean arrival of 8.6 ns.
# Each strip's clock gate and valid flops are therefore fed by a repeater chain from the clock port before the
# tree is built, so that they are early and the builder delays them instead. cts.tcl moves the chains to their
# final taps.
set block [ord::get_db_block]
set repeater [[ord::get_db] findMaster sg13g2_buf_16]
set repeater_step [ord::microns_to_dbu 400]
set spine_y [expr {[[[$block findInst u_lookup0] getBBox] yMin] - [ord::microns_to_dbu [expr {$::env(TOP_LOOKUP_HALO) + 10}]]}]
set clock_port_net [[$block findBTerm clk] getNet]
set root_x [[[$block findBTerm clk] getBBox] xMin]
set root_y [[[$block findBTerm clk] getBBox] yMax]

source [file join [file dirname [info script]] strip_clock.tcl]

foreach strip {u_bus_west u_bus_east} {
  set gate [$block findInst $strip.u_gate.u_cell]
  if {$gate eq "NULL"} {
    utl::error FLW 996 "Bus strip feed: $strip has no clock gate."
  }
  set fed [list [$gate findITerm CLK]]
  foreach inst [$block getInsts] {
    if {[string match $strip.valid_q* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend fed [$inst findITerm CLK]
    }
  }
  foreach iterm $fed {
    $iterm disconnect
  }
  lassign [$gate getLocation] leaf_x leaf_y
  build_chain $strip [list 0.0 $clock_port_net] $leaf_x $leaf_y
  foreach iterm $fed {
    $iterm connect [$block findNet ${strip}_clock_leaf_net]
  }
  utl::info FLW 997 "Bus strip feed: $strip gate and [expr {[llength $fed] - 1}] valid flops on their own chain."
}
global_connect
detailed_placement
