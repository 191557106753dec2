# The shared tables' south and north edges fall inside global-routing cells, the final table's south edge
# 0.72 um above a cell's edge. The global router dropped a net from TopMetal1 to Metal4 in such a cell, where
# the detailed router found no room for the vias and ran Metal5 across the tables' supply straps, shorted to VDD
# and VSS. Metal2 to Metal4 get no capacity in the cell rows that a table's edge crosses, so the drops land in
# the open rows beside them. The router's cells are 15 Metal2 pitches square, from the die's origin.
set block [ord::get_db_block]
set metal2_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]]
set gcell [expr {15 * [lindex [$metal2_tracks getGridPatternX 0] 2]}]
set die_bottom [[$block getDieArea] yMin]

set edge_rows 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "pcl_lookup"} continue
  set box [$inst getBBox]
  foreach edge [list [$box yMin] [$box yMax]] {
    set row_bottom [expr {$die_bottom + ($edge - $die_bottom) / $gcell * $gcell}]
    set region [lmap value [list [$box xMin] $row_bottom [$box xMax] [expr {$row_bottom + $gcell}]] {
      ord::dbu_to_microns $value
    }]
    foreach layer {Metal2 Metal3 Metal4} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    incr edge_rows
  }
}
if {!$edge_rows} {
  utl::error FLW 959 "Table edges: no shared table found."
}
utl::info FLW 960 "Table edges: $edge_rows cell rows at the tables' edges closed below Metal5."
