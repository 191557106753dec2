set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# MACROS
# A and C are stacked in the west as before, A at the north-west with its pins facing south and C mirrored at the
# south-west so that its pins face A's across the middle channel. B stands upright at the north-east, turned R270
# so that its pin edge faces west into the column between the stack and B. Under B lie open rows.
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
place_macro -macro_name [$sram_c getName] -location [list 0 $core_bottom] -orientation MX -exact

# Upright, B's pins are 0.26 um Metal2 squares at steps of 0.51 to 5.61 um, which do not follow the 0.42 um
# Metal3 tracks. B is lowered from the core's top by the offset, within one track, that puts the most pin centres
# within 0.03 um of a track, so that their routes leave level on Metal3.
set pin_centres {}
foreach mterm [[$sram_b getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    set box [$mpin getBBox]
    lappend pin_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set metal3_pitch 0.42
set b_top_flush [expr {$core_top - $sram_width}]
set b_bottom $b_top_flush
set best_count -1
for {set step 0} {$step < 84} {incr step} {
  set bottom [expr {round(($b_top_flush - $step * 0.005) * $dbu) / double($dbu)}]
  set count 0
  foreach centre $pin_centres {
    set y [expr {$bottom + $sram_width - $centre}]
    set off [expr {abs($y / $metal3_pitch - round($y / $metal3_pitch)) * $metal3_pitch}]
    if {$off <= 0.03} {
      incr count
    }
  }
  if {$count > $best_count} {
    set best_count $count
    set b_bottom $bottom
  }
}
set b_left [expr {$die_width - $sram_height}]
# place_macro checks an upright macro against the core with its unturned size, so B is placed directly.
$sram_b setOrient R270
$sram_b setLocation [expr {round($b_left * $dbu)}] [expr {round($b_bottom * $dbu)}]
utl::info FLW 904 [format "Floorplan: B lowered %.3f um, %d of %d pins on a Metal3 track." \
  [expr {$b_top_flush - $b_bottom}] $best_count [llength $pin_centres]]

foreach inst [list $sram_a $sram_b $sram_c] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %s %s at (%.2f %.2f) to (%.2f %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set column_left $sram_width
set column_right $b_left
set channel_bottom [expr {$core_bottom + $sram_height}]
set channel_top [expr {$core_top - $sram_height}]
puts [format "Column %.2f um wide, middle channel %.2f um tall, rows under B up to %.2f um" \
  [expr {$column_right - $column_left}] [expr {$channel_top - $channel_bottom}] $b_bottom]

# NECK
# Every route between the rows under B and the middle channel passes the column between C's pin row and B's
# south edge, since neither macro leaves a vertical layer free. A soft blockage keeps cells out of it, so that its
# tracks serve the routes that pass.
create_blockage -region [list $column_left [expr {$b_bottom - 20.0}] $column_right [expr {$channel_bottom + 20.0}]] -soft

# BUS BAND
# The write bus crosses C on Metal5 and then the rows under B, with the stage's flops in those rows. Over the rows,
# the grid's TopMetal1 straps drop a via stack on every rail, whose Metal5 pads block the rail's track and its
# neighbours. Each bit therefore takes one of three Metal5 tracks a row that keep three tracks from either rail,
# and the band is as many rows tall as that needs. It is centred on the rows under B.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set rail_clearance 3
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
# Over C each bit keeps a Metal5 pin shape from the die edge to C's east edge, so that it never has to find its
# track over the macro. At the east edge the pins are short, on the same tracks, since long shapes there would
# take the tracks from the rows.
set bus_in [bus_pins pbw_in]
set bus_out [bus_pins pbw_out]
set bus_pin_width [lindex [pin_size $side_layer west] 1]
set side_track [layer_track $side_layer y]
set tracks_per_row [expr {int(round($row_height / $side_track))}]
set free_tracks {}
for {set track $rail_clearance} {$track <= $tracks_per_row - $rail_clearance} {incr track} {
  lappend free_tracks $track
}
set row_tracks [list [lindex $free_tracks 0] [lindex $free_tracks [expr {[llength $free_tracks] / 2}]] [lindex $free_tracks end]]
set bits_per_row [llength $row_tracks]
set band_rows [expr {int(ceil([llength $bus_in] / double($bits_per_row)))}]
set band_height [expr {$band_rows * $row_height}]
set first_row [expr {int(round((($core_bottom + $b_bottom - 20.0) / 2 - $band_height / 2 - $core_bottom) / $row_height))}]
set band_bottom [expr {$core_bottom + $first_row * $row_height}]
set band_top [expr {$band_bottom + $band_height}]
set index 0
foreach in_pin $bus_in out_pin $bus_out {
  set row [expr {$first_row + $index / $bits_per_row}]
  set rail_track [expr {int(round(($core_bottom + $row * $row_height) / $side_track))}]
  set y [expr {($rail_track + [lindex $row_tracks [expr {$index % $bits_per_row}]]) * $side_track}]
  place_pin -pin_name $in_pin -layer $side_layer -location [list 0 $y] -pin_size [list $sram_width $bus_pin_width] \
    -force_to_die_boundary
  place_pin -pin_name $out_pin -layer $side_layer -location [list $die_width $y] -pin_size [pin_size $side_layer east] \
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
puts [format "South pins: %d at %.2f um pitch; bus pins: %d a side, %d a row, in %.2f to %.2f um" \
  [llength $south_pins] $pitch [llength $bus_in] $bits_per_row $band_bottom $band_top]
