set block [ord::get_db_block]

# HELPERS
source flow/common/scan_procs.tcl

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS BY CLOCK
# Chain 4 holds the core clock's flops and chain 5 the APB clock's, so that no chain crosses domains.
set chains [dict create 4 clk 5 pclk]
set members [dict create 4 {} 5 {}]
# Spare flops stay off the chains.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
dict for {chain clock} $chains {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
      dict lappend members $chain $inst
    }
  }
}
set sorted [expr {[llength [dict get $members 4]] + [llength [dict get $members 5]]}]
if {$sorted != $scan_flops || ![llength [dict get $members 4]] || ![llength [dict get $members 5]]} {
  utl::error FLW 982 "Scan stitching: $sorted of $scan_flops scan flops belong to one clock of the two."
}

# SCAN ENABLE
set enable_net [port_net scan_en]
dict for {chain flops} $members {
  foreach inst $flops {
    connect_input $inst SCE $enable_net
  }
}

# HOPS ACROSS THE PARTITIONS
# A hop whose straight line crosses a partition, such as from one bus strip to the other or from a bus strip to
# the spine, would get its repair buffers on that line and its route over the partition, where the partition
# blocks every signal layer. Such a hop gets repeaters of its own to the spine, along it under the partitions and
# to the next flop.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcl_lookup"} {
    lappend partition_boxes [$inst getBBox]
  }
}
set spine_y [expr {[[lindex $partition_boxes 0] yMin] - [ord::microns_to_dbu [expr {$::env(TOP_LOOKUP_HALO) + 10}]]}]
set hop_step [ord::microns_to_dbu 400]
set hop_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set ::hop_count 0

# Whether the line between two points passes through the box, by clipping the line to each side in turn
proc crosses {box x0 y0 x1 y1} {
  set dx [expr {double($x1 - $x0)}]
  set dy [expr {double($y1 - $y0)}]
  set enter 0.0
  set leave 1.0
  foreach {step room} [list [expr {-$dx}] [expr {$x0 - [$box xMin]}] $dx [expr {[$box xMax] - $x0}] \
      [expr {-$dy}] [expr {$y0 - [$box yMin]}] $dy [expr {[$box yMax] - $y0}]] {
    if {$step == 0} {
      if {$room <= 0} {
        return 0
      }
      continue
    }
    set t [expr {$room / $step}]
    if {$step < 0} {
      set enter [expr {max($enter, $t)}]
    } else {
      set leave [expr {min($leave, $t)}]
    }
  }
  return [expr {$leave - $enter > 1e-9}]
}

proc route_around {net inst} {
  upvar 1 partition_boxes partition_boxes spine_y spine_y hop_step hop_step hop_buffer hop_buffer block block
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} return
  lassign [centre $driver] start_x start_y
  lassign [centre $inst] end_x end_y
  set crossed 0
  foreach box $partition_boxes {
    if {[crosses $box $start_x $start_y $end_x $end_y]} {
      set crossed 1
    }
  }
  if {!$crossed} return

  set first_leg [expr {abs($start_y - $spine_y)}]
  set second_leg [expr {abs($end_x - $start_x)}]
  set length [expr {$first_leg + $second_leg + abs($end_y - $spine_y)}]
  set count [expr {int(ceil(double($length) / $hop_step))}]
  set scd [$inst findITerm SCD]
  $scd disconnect
  for {set index 1} {$index < $count} {incr index} {
    set distance [expr {double($length) * $index / $count}]
    if {$distance <= $first_leg} {
      set x $start_x
      set y [expr {$start_y + ($spine_y < $start_y ? -1 : 1) * $distance}]
    } elseif {$distance <= $first_leg + $second_leg} {
      set x [expr {$start_x + ($end_x < $start_x ? -1 : 1) * ($distance - $first_leg)}]
      set y $spine_y
    } else {
      set x $end_x
      set y [expr {$spine_y + ($end_y < $spine_y ? -1 : 1) * ($distance - $first_leg - $second_leg)}]
    }
    set name scan_hop_$::hop_count
    incr ::hop_count
    set repeater [odb::dbInst_create $block $hop_buffer $name]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    [$repeater findITerm X] connect $net
    $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
  }
  $scd connect $net
  utl::info FLW 984 "Scan hop to [$inst getName] runs under the partitions through [expr {$count - 1}] repeaters."
}

# CHAINS
# Each chain starts at its scan_in pin and steps to the nearest flop left, which keeps the shift hops short. The
# flops lie in three clusters far apart (the spine and the two bus strips), so a chain crosses the die at most
# twice.
dict for {chain flops} $members {
  lassign [centre [$block findBTerm "scan_in\[$chain\]"]] x y
  set left [lmap inst $flops { list $inst {*}[centre $inst] }]
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }

  # A chain never ends on the first stage of a synchronizer.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *.stage1* [[lindex $order $index] getName]]} break
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    connect_input $inst SCD $previous
    route_around $previous $inst
    set previous [output_net $inst]
  }

  # The port buffer stays and takes the chain in place of the tie cell.
  set out_net [port_net "scan_out\[$chain\]"]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set old_net [[$driver findITerm A] getNet]
    connect_input $driver A $previous
  } else {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old_net $out_net
    $bterm disconnect
    $bterm connect $previous
  }
  remove_unloaded $old_net
  utl::info FLW 983 "Scan chain $chain ([dict get $chains $chain]): [llength $order] flops,\
    [[lindex $order 0] getName] to [[lindex $order end] getName]."
}

# SCAN PORT BUFFERS
buffer_scan_ports

# SPARE CELLS
# They follow the stitching, so that no chain meets them, and detailed placement legalizes them.
source flow/top/spare_groups.tcl
