read_db $::env(ODB)
set block [ord::get_db_block]
set level $::env(LEVEL)

if {$level eq "lookup"} {
  # 10,000 unplaced flops add about 0.53 mm2 of cells, far above the utilization band. The negative target
  # expects a figure from 100% to 199%, and twice as many flops would go past it on the 0.46 mm2 of free core.
  set master [[ord::get_db] findMaster sg13g2_dfrbp_1]
  for {set index 0} {$index < 10000} {incr index} {
    odb::dbInst_create $block $master extra_flop_$index
  }
} elseif {$level eq "top"} {
  # u_lookup3 moves 60 um east and the die grows to 2700 um in height, one fault for each top item.
  set inst [$block findInst u_lookup3]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [ord::microns_to_dbu 60]}] $y
  set die [$block getDieArea]
  set taller [odb::Rect]
  $taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [ord::microns_to_dbu 2700]}]
  $block setDieArea $taller
} else {
  error "LEVEL must be lookup or top, not $level"
}
write_db $::env(BROKEN_ODB)
