read_db $::env(ODB)
set block [ord::get_db_block]

# Mirror SRAM C back to R0 and move one header pin to the north edge, two faults that the check must see.
set sram_c [$block findInst u_sram_c.u_macro]
$sram_c setPlacementStatus PLACED
$sram_c setOrient R0
set bterm [$block findBTerm hdr_valid]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set height [[$block getDieArea] yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer Metal4] 1000000 [expr {$height - 1000}] 1000200 $height
  }
}
write_db $::env(BROKEN_ODB)
