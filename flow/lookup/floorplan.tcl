set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# MACROS
# A and B sit along the north edge with their pins facing south. C is mirrored at the south-west so that its pins
# face A's across the middle channel. The logic region is what is left under B and east of C.
set sram_a [$block findInst u_sram_a.u_macro]
set sram_b [$block findInst u_sram_b.u_macro]
set sram_c [$block findInst u_sram_c.u_macro]
foreach inst [list $sram_a $sram_b $sram_c] {
  if {$inst eq "NULL"} {
    utl::error FLW 901 "Floorplan: an SRAM instance u_sram_\[abc\].u_macro is missing from the netlist."
  }
}
set sram_width [expr {double([[$sram_a getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$sram_a getMaster] getHeight]) / $dbu}]

place_macro -macro_name [$sram_a getName] -location [list 0 [expr {$core_top - $sram_height}]] -orientation R0 -exact
place_macro -macro_name [$sram_b getName] -location [list [expr {$die_width - $sram_width}] [expr {$core_top - $sram_height}]] -orientation R0 -exact
place_macro -macro_name [$sram_c getName] -location [list 0 $core_bottom] -orientation MX -exact
foreach inst [list $sram_a $sram_b $sram_c] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %s %s at (%.2f %.2f) to (%.2f %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set column_left $sram_width
set column_right [expr {$die_width - $sram_width}]
set channel_bottom [expr {$core_bottom + $sram_height}]
set channel_top [expr {$core_top - $sram_height}]
puts [format "Bus column %.2f um wide, middle channel %.2f um tall" \
  [expr {$column_right - $column_left}] [expr {$channel_top - $channel_bottom}]]

# BUS BAND
# The write bus crosses A and B on Metal5 in a band centred on their height. pdn.tcl keeps its straps out of it.
# The bus column takes four of the stage's scan flops a row beside the port buffers, so its 289 flops fill about
# 96 rows. The band is as tall, so that every bit runs level from its west pin through its flop to its east pin.
# Half that height left half the bits to climb the column, and global routing overflowed into the macros.
set band_height 360.0
set band_bottom [expr {$channel_top + ($sram_height - $band_height) / 2}]
set band_top [expr {$band_bottom + $band_height}]

# PINS
set south_layer Metal4
set side_layer Metal5
proc layer_track {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set pitch [expr {$direction eq "x" ? [lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0] : [lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
  return [expr {double($pitch) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}
# Pins are one micron deep and of the layer's least width along the edge, except the bus pins.
proc pin_size {layer edge} {
  set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  return [expr {$edge eq "south" ? [list $width 1.0] : [list 1.0 $width]}]
}

# Bus pins sorted by bit, data first, so that bit i enters and leaves at the same height.
proc bus_pins {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${pattern}_(data|ctrl)\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> field bit]} {
      lappend found [list [expr {$field eq "data" ? 0 : 1}] $bit [$bterm getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $found]] { lindex $entry 2 }]
}
# Each bus pin runs on its own Metal5 track from the die edge across its SRAM to the bus column, so that no bit
# has to find its track over the macro, where Metal5 is the only layer. With short pins the router took about one
# bit in six off its track at the column and could jog it back only on TopMetal1.
set bus_in [bus_pins pbw_in]
set bus_out [bus_pins pbw_out]
set bus_pin_width [lindex [pin_size $side_layer west] 1]
set side_track [layer_track $side_layer y]
set step [expr {$band_height / [llength $bus_in]}]
set index 0
foreach in_pin $bus_in out_pin $bus_out {
  set y [expr {round(($band_bottom + ($index + 0.5) * $step) / $side_track) * $side_track}]
  place_pin -pin_name $in_pin -layer $side_layer -location [list 0 $y] -pin_size [list $sram_width $bus_pin_width] \
    -force_to_die_boundary
  place_pin -pin_name $out_pin -layer $side_layer -location [list $die_width $y] -pin_size [list $sram_width $bus_pin_width] \
    -force_to_die_boundary
  incr index
}

# Every other pin lies on the south edge east of C, in groups from west to east: the header stream, then clock,
# reset and test, then the frame and write controls and the lookup result, which face the shared tables at
# mid-spine for the middle instances.
set groups {
  {hdr_*}
  {clk rst_n scan_en test_mode scan_in* scan_out*}
  {frame_start bank_sel* wr_*}
  {lk_*}
}
set south_pins {}
foreach group $groups {
  foreach pattern $group {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    if {![llength $names]} {
      utl::error FLW 902 "Floorplan: no port matches $pattern."
    }
    lappend south_pins {*}[lsort -dictionary $names]
  }
}
set placed [expr {[llength $bus_in] + [llength $bus_out] + [llength $south_pins]}]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 903 "Floorplan: $placed of [llength [$block getBTerms]] ports have a place."
}

set south_track [layer_track $south_layer x]
set south_left [expr {$sram_width + 20.0}]
set south_right [expr {$die_width - 20.0}]
set pitch [expr {floor(($south_right - $south_left) / [llength $south_pins] / $south_track) * $south_track}]
set x [expr {round(($south_left + ($south_right - $south_left - $pitch * ([llength $south_pins] - 1)) / 2) / $south_track) * $south_track}]
foreach pin $south_pins {
  place_pin -pin_name $pin -layer $south_layer -location [list $x 0] -pin_size [pin_size $south_layer south] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts [format "South pins: %d at %.2f um pitch; bus pins: %d a side in %.0f to %.0f um" \
  [llength $south_pins] $pitch [llength $bus_in] $band_bottom $band_top]
