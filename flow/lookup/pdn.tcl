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
# The supply pins are the TopMetal1 straps, where the top joins the partition from TopMetal2. Each strap drops a
# via stack to every Metal1 rail that it crosses.
# The rows of the column beside A are cut off from the rest, so a power and a ground strap must both cross them.
# The straps are placed so that they do and so that a power strap also runs inside the strip of B's short VDD!
# segments along its pin edge, which no other strap reaches.
set core_pitch 75.6
set core_width 2.2
set sram_a [$block findInst u_sram_a.u_macro]
set sram_b [$block findInst u_sram_b.u_macro]
if {[$sram_b getOrient] ne "R270"} {
  utl::error FLW 912 "Power grid: B is [$sram_b getOrient], and its grid is laid out for R270."
}
set a_box [$sram_a getBBox]
set b_box [$sram_b getBBox]
set column_west Inf
set column_east -Inf
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [$a_box xMax] && [$box xMax] <= [$b_box xMin] && [$box yMin] >= [$a_box yMin]} {
    set column_west [expr {min($column_west, [$box xMin] / double($dbu))}]
    set column_east [expr {max($column_east, [$box xMax] / double($dbu))}]
  }
}
if {$column_west == Inf} {
  utl::error FLW 913 "Power grid: no rows in the column beside A."
}

# Upright by R270, the master's y becomes the distance from B's west edge.
set strip_depth 0.0
foreach mterm [[$sram_b getMaster] getMTerms] {
  if {[$mterm getName] ne "VDD!"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMax] - [$box yMin] < [[$sram_b getMaster] getHeight] / 2} {
        set strip_depth [expr {max($strip_depth, [$box yMax] / double($dbu))}]
      }
    }
  }
}
set strip_west [expr {[$b_box xMin] / double($dbu)}]
set strip_east [expr {$strip_west + $strip_depth}]

set half [expr {$core_width / 2}]
set feasible {}
for {set step 0} {$step < round($core_pitch * 100)} {incr step} {
  set power [expr {$column_west + $step / 100.0}]
  set ground [expr {$power + $core_pitch / 2}]
  if {$power - $half < $column_west || $ground + $half > $column_east} continue
  set in_strip [expr {$power + $core_pitch * ceil(($strip_west + $half - $power) / $core_pitch)}]
  if {$in_strip + $half > $strip_east} continue
  lappend feasible $power
}
if {![llength $feasible]} {
  utl::error FLW 914 [format "Power grid: no strap pair fits the column rows %.2f to %.2f with a power strap in B's strip %.2f to %.2f." \
    $column_west $column_east $strip_west $strip_east]
}
set power_strap [lindex $feasible [expr {[llength $feasible] / 2}]]
set core_offset [expr {fmod($power_strap, $core_pitch)}]
utl::info FLW 915 [format "Power grid: power strap at %.2f um, ground at %.2f um, B's VDD! strip %.2f to %.2f um." \
  $power_strap [expr {$power_strap + $core_pitch / 2}] $strip_west $strip_east]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $core_width -pitch $core_pitch -offset $core_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# BUS BAND
# The write bus runs on Metal5 over C from its west pins. No Metal5 strap may cross it.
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
# A's and C's supplies are upright Metal4 pins. Metal5 straps cross them and reach the TopMetal1 straps above.
# B's run east to west, so the TopMetal1 straps cross them directly and each crossing gets a stack to Metal4.
set strap_width 2.0
set strap_pitch 20.0
set strap_margin 10.0
foreach name {u_sram_a.u_macro u_sram_c.u_macro} {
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
define_pdn_grid -macro -name u_sram_b_u_macro -instances {^u_sram_b\.u_macro$} -voltage_domains CORE -halo 0
add_pdn_connect -grid u_sram_b_u_macro -layers {Metal4 TopMetal1}
