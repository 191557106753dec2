set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The supply pins are the TopMetal1 straps, where the top joins the partition from TopMetal2.
# Each strap drops a via stack to every Metal1 rail that it crosses, and its Metal5 landing blocks the bus tracks
# there. The straps are set half a pitch apart around the bus column's centre, so that none lies at the column's
# edges, where the bus bits leave their buffers, and the next ones fall over A and B, where there are no rails.
set core_pitch 75.6
set column_west [expr {[[[$block findInst u_sram_a.u_macro] getBBox] xMax] / double($dbu)}]
set column_east [expr {[[[$block findInst u_sram_b.u_macro] getBBox] xMin] / double($dbu)}]
set column_centre [expr {($column_west + $column_east) / 2}]
set core_offset [expr {fmod($column_centre + $core_pitch / 4, $core_pitch / 2)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $core_pitch -offset $core_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# BUS BAND
# The write bus runs on Metal5 over A and B, between its west and east pins. No Metal5 strap may cross it.
set band_bottom Inf
set band_top -Inf
set bus_pins 0
foreach bterm [$block getBTerms] {
  if {![string match pbw_* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set band_bottom [expr {min($band_bottom, [$box yMin] / double($dbu))}]
      set band_top [expr {max($band_top, [$box yMax] / double($dbu))}]
      incr bus_pins
    }
  }
}
if {$bus_pins == 0} {
  utl::error FLW 911 "Power grid: the bus pins are not placed."
}
set band_clearance 5.0
set band_bottom [expr {$band_bottom - $band_clearance}]
set band_top [expr {$band_top + $band_clearance}]

# MACRO GRIDS
# The SRAM supplies are upright Metal4 pins. Metal5 straps cross them and reach the TopMetal1 straps above.
set strap_width 2.0
set strap_pitch 20.0
set strap_margin 10.0
foreach name {u_sram_a.u_macro u_sram_b.u_macro u_sram_c.u_macro} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  set grid [string map {. _} $name]
  # The name is a pattern here, and the tie cells beside a macro carry its name with a suffix.
  define_pdn_grid -macro -name $grid -instances "^[string map {. \\.} $name]\$" -voltage_domains CORE -halo 0

  # Straps fill the spans of the macro that lie outside the band, each from its own offset.
  set spans {}
  if {$band_top <= $bottom || $band_bottom >= $top} {
    lappend spans [list $bottom $top]
  } else {
    lappend spans [list $bottom $band_bottom] [list $band_top $top]
  }
  foreach span $spans {
    lassign $span from to
    set count [expr {int(floor(($to - $from - 2 * $strap_margin - $strap_width * 2) / $strap_pitch)) + 1}]
    if {$count < 1} continue
    add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch $strap_pitch \
      -offset [expr {$from - $bottom + $strap_margin}] -number_of_straps $count
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
