read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [lmap value [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] \
  [[$block getCoreArea] yMax]] { expr {double($value) / $dbu} }] x0 y0 x1 y1

# reach: one group for the whole core, which leaves its corners far out of reach. row: one group asked for at the
# centre of SRAM A, where no row lies within 40 um.
if {$::env(CASE) eq "reach"} {
  set spare_regions [list [list far [list $x0 $y0 $x1 $y1] 1 1 small]]
} else {
  set macro_box [[$block findInst u_sram_a.u_macro] getBBox]
  set x [expr {([$macro_box xMin] + [$macro_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2.0 / $dbu}]
  set spare_regions [list [list inside [list $x $y [expr {$x + 1.0}] [expr {$y + 1.0}]] 1 1 small]]
}
set spare_keepouts {}
set spare_report $::env(REPORT)
source flow/common/spare_cells.tcl
