# EAST STRIP CLOCK ENTRY
# The clock net repair strings buffers on a straight line from the spine to u_bus_east's clock gate, across the
# partitions, and legalizing moves them hundreds of microns aside. The last wire then gave the gate 1.4 ns of
# delay at the fast corner, its flops were clocked 0.5 ns after u_lookup3, and hold repair put about 900 buffers
# in the strip. The chain is laid out again under the partitions and up the strip, with its last buffer next to
# the gate. The west chain has a single buffer and is left alone.
set block [ord::get_db_block]
set gate [$block findInst u_bus_east.u_gate.u_cell]
set spine_y [expr {[[[$block findInst u_lookup3] getBBox] yMin] - [ord::microns_to_dbu [expr {$::env(TOP_LOOKUP_HALO) + 10}]]}]
set net [[$gate findITerm CLK] getNet]
set chain {}
while 1 {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![regexp {^(wire|max_length)[0-9]+$} [$driver getName]] ||
      [llength [$net getITerms]] != 2} break
  set chain [linsert $chain 0 $driver]
  set net [[$driver findITerm A] getNet]
}
if {[llength $chain] && $driver ne "NULL"} {
  lassign [$driver getLocation] start_x start_y
  lassign [$gate getLocation] end_x end_y
  set corner_y [expr {min($start_y, $spine_y)}]
  set first_leg [expr {abs($corner_y - $start_y)}]
  set second_leg [expr {abs($end_x - $start_x)}]
  set length [expr {$first_leg + $second_leg + abs($end_y - $corner_y)}]
  set count [llength $chain]
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$length * ($index + 1) / $count}]
    if {$distance <= $first_leg} {
      set x $start_x
      set y [expr {$start_y - $distance}]
    } elseif {$distance <= $first_leg + $second_leg} {
      set x [expr {$start_x + ($end_x < $start_x ? -1 : 1) * ($distance - $first_leg)}]
      set y $corner_y
    } else {
      set x $end_x
      set y [expr {$corner_y + ($distance - $first_leg - $second_leg)}]
    }
    [lindex $chain $index] setLocation [expr {int($x)}] [expr {int($y)}]
  }
  detailed_placement
  utl::info FLW 992 "Clock to u_bus_east: $count buffers laid out again from [$driver getName]."
}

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
# The outer bus stages sit 3 to 4 mm from the clock root, and their flops are clocked up to 0.5 ns after the
# partitions that launch into them. Hold repair needs more buffers there than the default limit of 20% of the
# instances (RSZ-0060), so the limit is raised.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
