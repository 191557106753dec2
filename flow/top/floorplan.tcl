set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc to_microns {value} {
  return [ord::dbu_to_microns $value]
}

# Grid point nearest to a value, or the one below (floor) or above (ceil). The small offset absorbs rounding
# error.
proc on_grid {value origin pitch {mode round}} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [dict get [list round [expr {round($steps)}] floor [expr {floor($steps + 1e-6)}] \
    ceil [expr {ceil($steps - 1e-6)}]] $mode]
  return [expr {$origin + $pitch * $steps}]
}

proc find_block_inst {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 961 "Expected one instance of $master_name, found [llength $found]."
  }
  return [lindex $found 0]
}

# Union of the pins of an instance whose names match a pattern, in microns.
proc pin_span {inst pattern} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend xs [to_microns [$box xMin]] [to_microns [$box xMax]]
    lappend ys [to_microns [$box yMin]] [to_microns [$box yMax]]
  }
  if {![llength $xs]} {
    utl::error FLW 962 "[$inst getName] has no pin matching $pattern."
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# GRID
set die [$block getDieArea]
set die_lx [to_microns [$die xMin]]
set die_ly [to_microns [$die yMin]]
set die_ux [to_microns [$die xMax]]
set die_uy [to_microns [$die yMax]]
set core [$block getCoreArea]
set core_lx [to_microns [$core xMin]]
set core_ly [to_microns [$core yMin]]
set core_ux [to_microns [$core xMax]]
set core_uy [to_microns [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [to_microns [$site getWidth]]
set row_height [to_microns [$site getHeight]]

# PARTITIONS
set lookup_spacing 30.0
set lookup_master [[$block findInst u_lookup0] getMaster]
set lookup_width [to_microns [$lookup_master getWidth]]
set lookup_height [to_microns [$lookup_master getHeight]]
set lookup_pitch [on_grid [expr {$lookup_width + $lookup_spacing}] 0 $site_width ceil]
set row_length [expr {3 * $lookup_pitch + $lookup_width}]
set lookup_x [on_grid [expr {($die_lx + $die_ux - $row_length) / 2}] $core_lx $site_width]
set lookup_y [on_grid [expr {$core_uy - $lookup_height}] $core_ly $row_height floor]

for {set index 0} {$index < 4} {incr index} {
  set inst [$block findInst u_lookup$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "pcl_lookup"} {
    utl::error FLW 963 "u_lookup$index is not an instance of pcl_lookup."
  }
  place_macro -macro_name u_lookup$index -location [list [expr {$lookup_x + $index * $lookup_pitch}] $lookup_y] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
utl::info FLW 970 "Partitions at y $lookup_y, x from $lookup_x with pitch $lookup_pitch."

# BUS STAGE STRIPS
# The outer bus stages sit in 80 um strips at the die edges, beside the partition bus pins. With the whole strip
# open their flops spread far above and below the 180 um band, and the upright routes overflowed the strip. Each
# strip is therefore blocked except for a span centred on the band, sized for 40% density, counting about a
# third more flop area for the scan replacement still to come. Blockages are used because global placement
# diverged (GPL-0304) with region fences around these cells. place_check.tcl confirms that they stay inside.
set strip_width 80.0
set strip_density 0.4
set strip_gap [expr {$lookup_x - ($core_lx + $strip_width)}]
if {$strip_gap < 5.0} {
  utl::error FLW 964 "No room for the bus strips: $strip_gap um between a strip and the partitions."
}

foreach {stage partition pins strip_lx strip_ux} [list \
    u_bus_west u_lookup0 pbw_in_* $core_lx [expr {$core_lx + $strip_width}] \
    u_bus_east u_lookup3 pbw_out_* [on_grid [expr {$core_ux - $strip_width}] $core_lx $site_width] $core_ux] {
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match $stage.* [$inst getName]]} {
      incr cells
      set master [$inst getMaster]
      set scale [expr {[$master isSequential] ? 1.3 : 1.0}]
      set area [expr {$area + $scale * [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    }
  }
  if {!$cells} {
    utl::error FLW 965 "No cells of $stage found for its strip."
  }

  set band [pin_span [$block findInst $partition] $pins]
  set band_centre [expr {([lindex $band 1] + [lindex $band 3]) / 2}]
  set height [expr {max([lindex $band 3] - [lindex $band 1], $area / ($strip_width * $strip_density))}]
  set span_ly [on_grid [expr {max($lookup_y, $band_centre - $height / 2)}] $core_ly $row_height floor]
  set span_uy [on_grid [expr {min($core_uy, $band_centre + $height / 2)}] $core_ly $row_height ceil]
  if {$span_ly > $lookup_y} {
    create_blockage -region [list $strip_lx $lookup_y $strip_ux $span_ly]
  }
  if {$span_uy < $core_uy} {
    create_blockage -region [list $strip_lx $span_uy $strip_ux $core_uy]
  }
  utl::info FLW 971 [format "%s: %d cells, %.0f um2, open in x %.2f to %.2f, y %.2f to %.2f." \
    $stage $cells $area $strip_lx $strip_ux $span_ly $span_uy]
}

# SHARED TABLES
# The final table sits above the action table, their pin rows facing across the resolve channel. The stack is
# centred between the header pins of u_lookup1 and u_lookup2 so that no header column runs into it.
set sram_channel 120.0
set sram_halo $::env(TOP_SRAM_HALO)
set final_ram [find_block_inst RM_IHPSG13_1P_512x64_c2_bm_bist]
set action_ram [find_block_inst RM_IHPSG13_1P_1024x64_c2_bm_bist]
set west_headers [pin_span [$block findInst u_lookup1] hdr_*]
set east_headers [pin_span [$block findInst u_lookup2] hdr_*]
set stack_centre [expr {([lindex $west_headers 2] + [lindex $east_headers 0]) / 2}]

set action_width [to_microns [[$action_ram getMaster] getWidth]]
set action_height [to_microns [[$action_ram getMaster] getHeight]]
set action_x [on_grid [expr {$stack_centre - $action_width / 2}] $core_lx $site_width]
set action_y $core_ly
place_macro -macro_name [$action_ram getName] -location [list $action_x $action_y] -orientation MX -exact
$action_ram setPlacementStatus FIRM

set final_width [to_microns [[$final_ram getMaster] getWidth]]
set final_height [to_microns [[$final_ram getMaster] getHeight]]
set final_x [on_grid [expr {$stack_centre - $final_width / 2}] $core_lx $site_width]
set final_y [on_grid [expr {$action_y + $action_height + $sram_channel}] $core_ly $row_height ceil]
place_macro -macro_name [$final_ram getName] -location [list $final_x $final_y] -orientation R0 -exact
$final_ram setPlacementStatus FIRM

set action_pins [pin_span $action_ram A_*]
set final_pins [pin_span $final_ram A_*]
set channel [expr {[lindex $final_pins 1] - [lindex $action_pins 3]}]
if {$channel < 100.0} {
  utl::error FLW 966 "Only $channel um between the pin rows of the shared tables."
}
set stack_lx [expr {min($action_x, $final_x) - $sram_halo}]
set stack_ux [expr {max($action_x + $action_width, $final_x + $final_width) + $sram_halo}]
if {$stack_lx < [lindex $west_headers 2] || $stack_ux > [lindex $east_headers 0]} {
  utl::error FLW 967 "The shared tables ($stack_lx to $stack_ux) overlap a header pin column."
}
if {$final_y + $final_height + $sram_halo > $lookup_y} {
  utl::error FLW 968 "The shared tables reach into the partitions."
}
utl::info FLW 972 "Shared tables in x $stack_lx to $stack_ux, pin rows $channel um apart."

# PINS
# Pins that continue a partition pin are placed straight across from it. The header streams and the first four
# scan chains lie below their partition, and the write bus level with the bus band. The other pins sit beside the
# shared tables. clk and rst_n enter west of the stack, in the middle of the die, so the clock tree reaches both
# bus strips over the same distance and starts next to the SRAM clock pins and the resolve registers. pclk and
# presetn enter east of the stack, next to the APB block. Results go west and APB east.
set south_layer Metal4
set south_width [to_microns [[$tech findLayer $south_layer] getWidth]]
set south_pitch [to_microns [[$tech findLayer $south_layer] getPitchX]]
set south_pins {}

proc partition_pin {port_name} {
  if {[regexp {^hdr([0-3])_(.*)$} $port_name -> index pin]} {
    return [list u_lookup$index hdr_$pin]
  }
  if {[regexp {^scan_in\[([0-3])\]$} $port_name]} {
    return [list u_lookup0 $port_name]
  }
  if {[regexp {^scan_out\[([0-3])\]$} $port_name]} {
    return [list u_lookup3 $port_name]
  }
  if {[string match pbw_in_* $port_name]} {
    return [list u_lookup0 $port_name]
  }
  if {[string match pbw_out_* $port_name]} {
    return [list u_lookup3 $port_name]
  }
  return {}
}

set beside_west {}
set beside_east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set target [partition_pin $name]
  if {[llength $target]} {
    lassign $target inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
      utl::error FLW 969 "$inst_name has no pin $pin_name for port $name."
    }
    set box [$iterm getBBox]
    if {[string match pbw_* $name]} {
      set pin_shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      set layer_name [[$pin_shape getTechLayer] getName]
      set width [to_microns [[$tech findLayer $layer_name] getWidth]]
      set y [on_grid [expr {[to_microns [expr {[$box yMin] + [$box yMax]}]] / 2}] 0 \
        [to_microns [[$tech findLayer $layer_name] getPitchY]]]
      set x [expr {[string match pbw_in_* $name] ? $die_lx + 0.5 : $die_ux - 0.5}]
      place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size [list 1.0 $width] \
        -force_to_die_boundary
    } else {
      set x [on_grid [expr {[to_microns [expr {[$box xMin] + [$box xMax]}]] / 2}] 0 $south_pitch]
      lappend south_pins [list $name $x]
    }
  } elseif {[regexp {^(clk|rst_n|scan_en|test_mode|scan_in\[4\]|scan_out\[4\])$} $name]} {
    lappend beside_west [list 0 $name]
  } elseif {[string match res_* $name]} {
    lappend beside_west [list 1 $name]
  } elseif {[regexp {^(pclk|presetn|scan_in\[5\]|scan_out\[5\])$} $name]} {
    lappend beside_east [list 0 $name]
  } elseif {[string match apb_* $name]} {
    lappend beside_east [list 1 $name]
  } else {
    utl::error FLW 973 "No place defined for port $name."
  }
}

# Pins beside the tables take up to six tracks each, fewer where the gap to the header pins is short.
proc beside_pitch {span count track} {
  return [expr {$track * min(6, int(floor($span / ($count + 1) / $track)))}]
}

set pitch [beside_pitch [expr {$stack_lx - [lindex $west_headers 2]}] [llength $beside_west] $south_pitch]
set x [on_grid $stack_lx 0 $south_pitch floor]
foreach entry [lsort -dictionary -index 1 [lsort -integer -index 0 $beside_west]] {
  set x [expr {$x - $pitch}]
  lappend south_pins [list [lindex $entry 1] $x]
}
if {$pitch < $south_pitch || $x <= [lindex $west_headers 2]} {
  utl::error FLW 974 "Pins west of the shared tables run into the header pins of u_lookup1."
}
set pitch [beside_pitch [expr {[lindex $east_headers 0] - $stack_ux}] [llength $beside_east] $south_pitch]
set x [on_grid $stack_ux 0 $south_pitch ceil]
foreach entry [lsort -dictionary -index 1 [lsort -integer -index 0 $beside_east]] {
  set x [expr {$x + $pitch}]
  lappend south_pins [list [lindex $entry 1] $x]
}
if {$pitch < $south_pitch || $x >= [lindex $east_headers 0]} {
  utl::error FLW 975 "Pins east of the shared tables run into the header pins of u_lookup2."
}

set used {}
foreach entry $south_pins {
  lassign $entry name x
  if {[dict exists $used $x]} {
    utl::error FLW 976 "Ports $name and [dict get $used $x] fall on the same track at x $x."
  }
  dict set used $x $name
  place_pin -pin_name $name -layer $south_layer -location [list $x [expr {$die_ly + 0.5}]] \
    -pin_size [list $south_width 1.0] \
    -force_to_die_boundary
}
utl::info FLW 977 "Placed [llength $south_pins] pins on the south edge."
