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

# A chain from the tap to the strip's clock gate, and a buffer from its leaf to the valid flops
proc feed_strip {strip tap fed valid leaf_x leaf_y valid_x valid_y} {
  upvar 1 repeater repeater repeater_step repeater_step spine_y spine_y root_x root_x root_y root_y \
    valid_repeater valid_repeater
  set block [ord::get_db_block]
  build_chain $strip $tap $leaf_x $leaf_y
  $fed connect [$block findNet ${strip}_clock_leaf_net]
  set valid_net [new_buffer $valid_repeater ${strip}_valid_clock_0 $valid_x $valid_y [$block findNet ${strip}_clock_leaf_net]]
  foreach iterm $valid {
    $iterm connect $valid_net
  }
  detailed_placement
  estimate_parasitics -placement
}

# The west strip takes the bus from input ports whose minimum delay is 0 from the mean, and the east strip takes
# it from u_lookup3, whose outputs may change at the partition's mean arrival. Both strips' flops are therefore
# clocked 0.2 ns early for that hold check, inside the 0.5 ns that the port registers may lie from the mean.
# The chains are matched at the slow corner. Matched at the fast corner instead, the west strip came 0.71 ns
# early at the slow corner, because a chain of repeaters scales with the corner unlike the trunk and its gated
# branches.
set strip_advance {u_bus_west 0.2 u_bus_east 0.2}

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

  # Chain from a tap to a leaf beside the gate, and the valid flops' own chain from that leaf. Each try lays the
  # chain out afresh from its tap, and the next try takes the untried tap nearest the arrival that the last one
  # asks for. The wire from the tap to the chain's first buffer varies with the tap, so this takes a few tries,
  # and the best of eight is kept.
  lassign [[$fed getInst] getLocation] leaf_x leaf_y
  lassign [[[lindex $valid 0] getInst] getLocation] valid_x valid_y
  set tried {}
  set tap [lindex $taps 0]
  for {set round 0} {$round < 8 && $tap ne ""} {incr round} {
    feed_strip $strip $tap $fed $valid $leaf_x $leaf_y $valid_x $valid_y
    set error [expr {[mean_arrival $data] - $strip_target}]
    lappend tried [list [expr {abs($error)}] $tap]
    remove_chain $strip

    set wanted [expr {[lindex $tap 0] - $error}]
    set tap ""
    foreach candidate $taps {
      if {[lsearch -exact -index 1 $tried $candidate] >= 0} continue
      if {$tap eq "" || abs([lindex $candidate 0] - $wanted) < abs([lindex $tap 0] - $wanted)} {
        set tap $candidate
      }
    }
  }
  set best [lindex [lsort -real -index 0 $tried] 0 1]
  feed_strip $strip $best $fed $valid $leaf_x $leaf_y $valid_x $valid_y
  set valid_net [$block findNet ${strip}_valid_clock_0_net]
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

# REMOTE REGISTERS
# The frame registers beside the outer partitions are the only tree sinks out there, and the tree reached them over
# leaf wires of up to 2 mm, 0.2 to 0.5 ns after the other registers. A register later than the mean by more than
# 0.15 ns is taken off the tree and fed from the nearest clock net that is early enough, through buffers beside it
# that are added until it is within 0.1 ns of the mean.
set register_target [mean_arrival $others]
set feed_repeater [[ord::get_db] findMaster sg13g2_buf_4]
set remote_count 0
foreach iterm $others {
  if {[pin_arrival $iterm] <= $register_target + 0.15} continue
  lassign [[$iterm getInst] getLocation] x y
  set late [pin_arrival $iterm]
  set old [$iterm getNet]
  $iterm disconnect
  prune $old
  set clk_drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set pin [get_pins [[$driver getInst] getName]/X]
    if {[lsearch [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} continue
    lappend clk_drivers $driver
  }
  set tap NULL
  set tap_distance 0
  foreach driver $clk_drivers {
    if {[pin_arrival $driver] > $register_target - 0.25} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$tap eq "NULL" || $distance < $tap_distance} {
      set tap [$driver getNet]
      set tap_distance $distance
    }
  }
  set net [new_buffer $feed_repeater remote_clock_${remote_count}_0 $x $y $tap]
  $iterm connect $net
  estimate_parasitics -placement
  set stages 1
  while {[pin_arrival $iterm] < $register_target - 0.1 && $stages < 40} {
    set net [new_buffer $feed_repeater remote_clock_${remote_count}_$stages $x $y $net]
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    incr stages
  }
  utl::info FLW 989 [format "Remote register %s: %.3f ns on the tree, %.3f ns after %d buffers from %s, %.0f um away, target %.3f ns." \
    [[$iterm getInst] getName] $late [pin_arrival $iterm] $stages [$tap getName] [ord::dbu_to_microns $tap_distance] $register_target]
  incr remote_count
}

# PARTITION CLOCK PINS
# A partition's clock pin carries 0.13 pF of its own net, and the tree left it at the end of up to 2 mm of wire
# (0.87 ns of slew flat at the fast corner), which the view's fixed insertion delay does not see. Each pin gets a
# driver beside it. A partition whose registers, at the pin's arrival plus the view's insertion delay, come
# before the top registers' mean then gets delay buffers ahead of that driver. The path to a partition holds more
# wire than the registers' tree, and the partitions came 0.12 to 0.15 ns later against the top's registers at the
# fast corner than at the slow one. They are matched 0.08 ns early at the slow corner to split that.
set view_file [open $::env(TOP_LOOKUP_VIEWS)/pcl_lookup_slow.lib]
set view [read $view_file]
close $view_file
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> partition_insertion]} {
  utl::error FLW 988 "Partition clock pins: no max_clock_tree_path for clk in the slow view."
}
set partition_target [expr {[mean_arrival $others] - 0.08}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pcl_lookup"} continue
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[[$inst getBBox] yMin] - [ord::microns_to_dbu [expr {$::env(TOP_LOOKUP_HALO) + 10}]]}]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  set driver_net [new_buffer $repeater [$inst getName]_clock_driver $x $y $net]
  $clock_pin connect $driver_net
  estimate_parasitics -placement
  set driver [[$block findInst [$inst getName]_clock_driver] findITerm A]
  set first [pin_arrival $clock_pin]
  set stages 0
  while {[pin_arrival $clock_pin] + $partition_insertion < $partition_target - 0.05 && $stages < 10} {
    set input_net [$driver getNet]
    $driver disconnect
    $driver connect [new_buffer $repeater [$inst getName]_clock_delay_$stages $x $y $input_net]
    estimate_parasitics -placement
    incr stages
  }
  utl::info FLW 987 [format "%s clock pin: %.3f ns with its driver, %.3f ns after %d delay buffers, %.3f ns with the view's insertion delay, target %.3f ns." \
    [$inst getName] $first [pin_arrival $clock_pin] $stages [expr {[pin_arrival $clock_pin] + $partition_insertion}] \
    $partition_target]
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

# PARTITION TEST INPUTS
# test_mode and scan_en reach the partition nearest their ports through one buffer. u_lookup1's test_mode then
# came 0.07 ns before its registers flat at the fast corner, where the partition's budget allows no earlier than
# its mean arrival. At the fast corner, a partition test input whose driver switches before the partition's
# latest register, its clock pin plus the fast view's maximum insertion delay, gets delay cells beside its pin
# until it does not. The time is taken at the driver's output, as flat timing takes it, since the wire to the pin
# adds delay that the estimate here overstates. Taken at the pin in a first build of the sixth route, u_lookup1's
# test_mode seemed 0.05 ns late enough and came 0.019 ns early flat.
set view_file [open $::env(TOP_LOOKUP_VIEWS)/pcl_lookup_fast.lib]
set view [read $view_file]
close $view_file
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> fast_insertion]} {
  utl::error FLW 984 "Partition test inputs: no max_clock_tree_path for clk in the fast view."
}

# The estimate here ran 0.08 ns late against flat timing on the routed top of the boundary build (u_lookup3's
# test inputs 0.068 ns after the latest register here, 0.014 ns before the partition's mean flat), so the drivers
# must switch 0.1 ns after it.
set test_margin 0.1

# Earliest arrival at the driver of a pin at the fast corner, and a clock pin's arrival there midway between early
# and late, as the port budgets take it
proc fast_arrival {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set path [find_timing_paths -corner fast -path_delay min -group_path_count 1 -through $driver -to $pin]
  if {[llength $driver] != 1 || ![llength $path]} {
    utl::error FLW 983 "Partition test inputs: no path through the driver of [get_full_name $pin] at the fast corner."
  }
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq [get_full_name $driver]} {
      return [get_property $point arrival]
    }
  }
  utl::error FLW 978 "Partition test inputs: the path to [get_full_name $pin] misses its driver."
}

proc fast_clock_arrival {pin} {
  worst_slack -max
  worst_slack -min
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk fast]} {
    utl::error FLW 982 "Partition test inputs: [get_full_name $pin] has no clk arrival at the fast corner."
  }
  return [sta::time_sta_ui [dict get $times clk fast]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pcl_lookup"} continue
  set name [$inst getName]
  set latest [expr {[fast_clock_arrival [get_pins $name/clk]] + $fast_insertion}]
  foreach port {test_mode scan_en} {
    set pin [get_pins $name/$port]
    set pin_box [[$inst findITerm $port] getBBox]
    set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {[[$inst getBBox] yMin] - [ord::microns_to_dbu [expr {$::env(TOP_LOOKUP_HALO) + 10}]]}]]
    set first [fast_arrival $pin]
    set stages 0
    while {[fast_arrival $pin] < $latest + $test_margin && $stages < 6} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -location [list $x $y] \
        -buffer_name ${name}_${port}_delay_$stages -net_name ${name}_${port}_delay_${stages}_net
      estimate_parasitics -placement
      incr stages
    }
    utl::info FLW 985 [format "%s/%s: %.3f ns, %.3f ns after %d delay cells, latest register %.3f ns, fast corner." \
      $name $port $first [fast_arrival $pin] $stages $latest]
  }
}

# BUS INTO THE EAST STRIP
# The east strip captures u_lookup3's bus outputs, which may change at the partition's mean clock arrival. On the
# fifth route the strip's clock came about 0.27 ns later flat than this estimate, so those outputs had to hold
# 0.14 ns past u_lookup3's mean at the slow corner. Every top load of a partition's bus output gets a delay cell
# beside it (0.36 ns at the slow corner, 0.17 ns at the fast), out of the 4.4 ns of setup margin on these paths.
set bus_delays 0
foreach out [get_pins -of_objects [get_cells -filter "ref_name == pcl_lookup" *] -filter "direction == output"] {
  if {![string match pbw_out_* [get_property $out lib_pin_name]]} continue
  foreach load [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
    set load_cell [get_cells -of_objects $load]
    if {[get_property $load_cell ref_name] eq "pcl_lookup"} continue
    lassign [[sta::sta_to_db_inst $load_cell] getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins $load \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name bus_hold_delay_$bus_delays -net_name bus_hold_delay_${bus_delays}_net
    incr bus_delays
  }
}
if {!$bus_delays} {
  utl::error FLW 980 "Bus into the east strip: no top load on a partition's bus outputs."
}
estimate_parasitics -placement
utl::info FLW 981 "Bus into the east strip: $bus_delays delay cells."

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

# PARTITION HOLD
# The partition's late view gives every clock-to-output arc its maximum path. Its early view gives the minimum
# path of each, and it is read as the minimum library of each corner. The session has timed the design before,
# so the delays are found again.
foreach corner $::env(CORNERS) {
  read_liberty -corner $corner -min $::env(TOP_LOOKUP_VIEWS)/pcl_lookup_${corner}_early.lib
}
sta::delays_invalid

# REPAIR
# The west strip's 289 bus bits take about two hold buffers each at the fast corner, more than the default limit
# of 20% of the instances allows (RSZ-0060), so the limit is raised.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
