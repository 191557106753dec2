# BUS STRIP CLOCKS
# The strips lie 3.4 mm from the clock root, and the tree builder reached them over unbuffered wires of up to
# 2 mm. Their flops, 578 of the 968 on clk, were then clocked 1.0 to 1.4 ns after the others and the
# partitions, which broke the port registers' skew to the mean and took about 1,200 hold buffers in the
# strips. Each strip's clock gate and valid flops are taken off the tree and fed by a repeater chain of their own,
# tapped from the trunk at the point whose arrival puts the strip's data flops at the mean arrival of the other
# registers on clk. The ungated valid flops then get a short chain of their own to match the gated data flops.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set repeater [[ord::get_db] findMaster sg13g2_buf_16]
set valid_repeater [[ord::get_db] findMaster sg13g2_buf_4]
set repeater_step [ord::microns_to_dbu 400]
set spine_y [expr {[[[$block findInst u_lookup0] getBBox] yMin] - [ord::microns_to_dbu [expr {$::env(TOP_LOOKUP_HALO) + 10}]]}]
set clock_port_net [[$block findBTerm clk] getNet]
set root_x [[[$block findBTerm clk] getBBox] xMin]
set root_y [[[$block findBTerm clk] getBBox] yMax]
set strips {u_bus_west u_bus_east}

source [file join [file dirname [info script]] strip_clock.tcl]

# Sinks of each strip: the register clock pins behind the gate, and the gate and valid flops that the chain feeds
set strip_data {}
set strip_fed {}
set strip_valid {}
foreach strip $strips {
  set gate [$block findInst $strip.u_gate.u_cell]
  if {$gate eq "NULL"} {
    utl::error FLW 993 "Bus strip clock: $strip has no clock gate."
  }
  set data {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match $strip.* [$inst getName]]} {
      if {[string match $strip.valid_q* [$inst getName]]} {
        dict lappend strip_valid $strip [$inst findITerm CLK]
      } else {
        lappend data [$inst findITerm CLK]
      }
    }
  }
  if {![llength $data] || ![dict exists $strip_valid $strip]} {
    utl::error FLW 994 "Bus strip clock: no registers found in $strip."
  }
  dict set strip_data $strip $data
  dict set strip_fed $strip [$gate findITerm CLK]
}

# Target: the mean arrival at every other register on clk
set others {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  if {[lsearch -exact $strips [lindex [split [$inst getName] .] 0]] >= 0} continue
  lappend others [$inst findITerm CLK]
}

# Taps: the clock root and the delay buffers of the trunk near it
set taps [list [list 0.0 $clock_port_net]]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  if {![regexp {^(delaybuf_[0-9]+_clk|clkbuf_regs_[0-9]+_clk|clkbuf_0_clk_regs)$} [[$driver getInst] getName]]} continue
  if {abs([lindex [[$driver getInst] getLocation] 0] - $root_x) > [ord::microns_to_dbu 600]} continue
  lappend taps [list [pin_arrival $driver] $net]
}
set taps [lsort -real -index 0 $taps]

# The west strip takes the bus from input ports whose minimum delay is 0 from the mean, so its flops are clocked
# 0.25 ns early for that hold check. That stays inside the 0.5 ns that the port registers may lie from the mean.
# The chains are matched at the slow corner. Matched at the fast corner instead, the west strip came 0.71 ns
# early at the slow corner, because a chain of repeaters scales with the corner unlike the trunk and its gated
# branches.
set strip_advance {u_bus_west 0.25 u_bus_east 0.0}

foreach strip $strips {
  set strip_target [expr {[mean_arrival $others] - [dict get $strip_advance $strip]}]
  set fed [dict get $strip_fed $strip]
  set valid [dict get $strip_valid $strip]
  set data [dict get $strip_data $strip]

  # Off the tree
  foreach iterm [list $fed {*}$valid] {
    set old [$iterm getNet]
    $iterm disconnect
    prune $old
  }

  # Chain from a tap to a leaf beside the gate, and the valid flops' own chain from that leaf. The wire from the
  # tap to the chain's first buffer varies with the tap, so each tap tried gets a chain laid out afresh, and the
  # best of four is kept.
  lassign [[$fed getInst] getLocation] leaf_x leaf_y
  lassign [[[lindex $valid 0] getInst] getLocation] valid_x valid_y
  set tried {}
  set tap [lindex $taps 0]
  for {set round 0} {$round < 4} {incr round} {
    build_chain $strip $tap $leaf_x $leaf_y
    $fed connect [$block findNet ${strip}_clock_leaf_net]
    set valid_net [new_buffer $valid_repeater ${strip}_valid_clock_0 $valid_x $valid_y [$block findNet ${strip}_clock_leaf_net]]
    foreach iterm $valid {
      $iterm connect $valid_net
    }
    detailed_placement
    estimate_parasitics -placement
    set error [expr {[mean_arrival $data] - $strip_target}]
    lappend tried [list [expr {abs($error)}] $tap]

    set wanted [expr {[lindex $tap 0] - $error}]
    set next $tap
    foreach candidate $taps {
      if {abs([lindex $candidate 0] - $wanted) < abs([lindex $next 0] - $wanted)} {
        set next $candidate
      }
    }
    if {$next eq $tap || [lsearch -exact -index 1 $tried $next] >= 0} break
    remove_chain $strip
    set tap $next
  }
  set best [lindex [lsort -real -index 0 $tried] 0 1]
  if {$best ne $tap} {
    remove_chain $strip
    build_chain $strip $best $leaf_x $leaf_y
    $fed connect [$block findNet ${strip}_clock_leaf_net]
    set valid_net [new_buffer $valid_repeater ${strip}_valid_clock_0 $valid_x $valid_y [$block findNet ${strip}_clock_leaf_net]]
    foreach iterm $valid {
      $iterm connect $valid_net
    }
    detailed_placement
    estimate_parasitics -placement
  }
  set count [llength [get_cells ${strip}_clock_*]]

  # Valid chain grows until the valid flops are no earlier than the data flops
  set stages 0
  while {[mean_arrival $valid] < [mean_arrival $data] - 0.1 && $stages < 20} {
    incr stages
    set valid_net [new_buffer $valid_repeater ${strip}_valid_clock_$stages $valid_x $valid_y $valid_net]
    foreach iterm $valid {
      $iterm disconnect
      $iterm connect $valid_net
    }
    estimate_parasitics -placement
  }
  utl::info FLW 992 [format "%s clock: %d repeaters from %s, data flops %.3f ns, valid flops %.3f ns after %d buffers, target %.3f ns." \
    $strip $count [[lindex $best 1] getName] [mean_arrival $data] [mean_arrival $valid] [expr {$stages + 1}] $strip_target]
}
global_connect
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS ON THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only now. The SDC is read again
# with the tree marked as built, and setup and hold are repaired against it in place of the stock repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# CLOCK ARRIVALS
set total 0.0
set count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set master [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getName]
  if {$master eq "pcl_lookup" || [string match RM_IHPSG13_* $master]} continue
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set register_arrival [expr {$total / $count}]
utl::info FLW 990 [format "Top registers on clk: %d, mean arrival %.3f ns." $count $register_arrival]
foreach pin [get_pins {u_lookup*/clk u_resolve.u_*_ram.u_macro/A_CLK}] {
  utl::info FLW 991 [format "Clock pin %s at %.3f ns." [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# SRAM HOLD MARGIN
# At 1.08 V an SRAM input needs up to 0.92 ns of hold, and the placement and global-route estimates give its
# short data paths more wire load than extraction finds. The SRAM clock pins therefore get 0.45 ns more hold
# uncertainty for the repairs here and at global route. post_global_route.tcl removes it again before the
# constraints are saved.
set_clock_uncertainty -hold 0.5 [get_pins u_resolve.u_*_ram.u_macro/A_CLK]

# REPAIR
# The west strip's 289 bus bits take about two hold buffers each at the fast corner, more than the default limit
# of 20% of the instances allows (RSZ-0060), so the limit is raised.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
