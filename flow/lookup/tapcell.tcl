# The kit has no tap cells. Rows stop 20 um short of each macro's pin edge, for the pin tie-offs and the
# routes into the pins, and 5 um short of its other edges.
cut_rows -halo_width_x 5 -halo_width_y 20

# UPRIGHT PIN EDGE
# cut_rows takes its halos by axis, so the pin edge of an upright macro has only 5 um so far. Rows are cut back
# to 20 um from it.
set block [ord::get_db_block]
set pin_halo [expr {int(20.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270}} continue
  set box [$inst getBBox]
  set pins_west 0
  set pins_east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
      incr pins_west
    } else {
      incr pins_east
    }
  }
  if {$pins_west > $pins_east} {
    set keep_x0 [expr {[$box xMin] - $pin_halo}]
    set keep_x1 [$box xMin]
  } else {
    set keep_x0 [$box xMax]
    set keep_x1 [expr {[$box xMax] + $pin_halo}]
  }
  set keep_y0 [expr {[$box yMin] - $pin_halo}]
  set keep_y1 [expr {[$box yMax] + $pin_halo}]
  set cut 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= $keep_x0 || [$row_box xMin] >= $keep_x1 || [$row_box yMax] <= $keep_y0 || [$row_box yMin] >= $keep_y1} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] x y
    set west_sites [expr {max(0, ($keep_x0 - $x) / $site_width)}]
    set east_start [expr {$x + int(ceil(double($keep_x1 - $x) / $site_width)) * $site_width}]
    set east_sites [expr {max(0, ([$row_box xMax] - $east_start) / $site_width)}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
    }
    incr cut
  }
  utl::info FLW 947 "Rows: $cut cut back to 20 um from the pin edge of [$inst getName]."
}
