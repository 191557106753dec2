# BUS STRIP CLOCK PROCEDURES
# Shared by pre_cts.tcl and cts.tcl. build_chain reads repeater, repeater_step, spine_y, root_x and root_y from
# its caller.

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [pin_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffers left without a load are removed, up to the first net that still has one.
proc prune {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [driver_of $net]
    if {$loads || $driver eq "NULL"} return
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} return
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc new_buffer {master name x y input_net} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# A chain of repeaters from a tap's driver to the top of the spine, along it under the partitions and up the strip
# to the leaf, the last one named STRIP_clock_leaf.
proc build_chain {strip tap leaf_x leaf_y} {
  upvar 1 repeater repeater repeater_step repeater_step spine_y spine_y root_x root_x root_y root_y
  set tap_net [lindex $tap 1]
  set driver [driver_of $tap_net]
  lassign [expr {$driver eq "NULL" ? [list $root_x $root_y] : [[$driver getInst] getLocation]}] start_x start_y
  set corner_y $spine_y
  set first_leg [expr {abs($start_y - $corner_y)}]
  set second_leg [expr {abs($leaf_x - $start_x)}]
  set length [expr {$first_leg + $second_leg + abs($leaf_y - $corner_y)}]
  set count [expr {max(1, int(ceil(double($length) / $repeater_step)))}]
  set net $tap_net
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {double($length) * $index / $count}]
    if {$distance <= $first_leg} {
      set x $start_x
      set y [expr {$start_y - $distance}]
    } elseif {$distance <= $first_leg + $second_leg} {
      set x [expr {$start_x + ($leaf_x < $start_x ? -1 : 1) * ($distance - $first_leg)}]
      set y $corner_y
    } else {
      set x $leaf_x
      set y [expr {$corner_y + ($distance - $first_leg - $second_leg)}]
    }
    set name [expr {$index == $count ? "${strip}_clock_leaf" : "${strip}_clock_$index"}]
    set net [new_buffer $repeater $name $x $y $net]
  }
}

proc remove_chain {strip} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match ${strip}_clock_* [$inst getName]] || [string match ${strip}_valid_clock_* [$inst getName]]} {
      set net [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}
