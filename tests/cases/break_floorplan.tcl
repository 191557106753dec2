read_db $::env(ODB)
set block [ord::get_db_block]

# Turn SRAM B back to R0, flush at the north-east, so that its pins face south and it reaches over A, and move one
# header pin to the north edge. The check must see both faults.
set sram_b [$block findInst u_sram_b.u_macro]
set master [$sram_b getMaster]
set core [$block getCoreArea]
$sram_b setPlacementStatus PLACED
$sram_b setOrient R0
$sram_b setLocation [expr {[$core xMax] - [$master getWidth]}] [expr {[$core yMax] - [$master getHeight]}]
set bterm [$block findBTerm hdr_valid]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set height [[$block getDieArea] yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer Metal4] 1000000 [expr {$height - 1000}] 1000200 $height
  }
}
write_db $::env(BROKEN_ODB)
