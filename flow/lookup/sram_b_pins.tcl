# B'S PIN CELLS
# B's read data is registered next to its pins, and each BIST input has a tie cell of its own. Left to the placer,
# both followed the logic under B and took their nets from the column through the neck under B, the only way
# past C and B. Each register and tie cell is fixed in the column at its pin's height, packed west from the
# pin-edge keep-out, the tie cells first. Registers keep four sites beside them, so that repair can resize them in
# place.
set block [ord::get_db_block]
set sram_b [$block findInst u_sram_b.u_macro]
set keepout_edge [expr {[[$sram_b getBBox] xMin] - int(20.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc column_row {y} {
  upvar keepout_edge keepout_edge
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && [$box xMax] <= $keepout_edge && [$box xMax] > $keepout_edge - 1000} {
      return $row
    }
  }
  return NULL
}

# The pin's own row first, then the rows above and below it.
set used [dict create]
proc place_beside {inst pin_y spare_sites} {
  upvar used used row_height row_height keepout_edge keepout_edge
  foreach step {0 1 -1 2 -2 3 -3 4 -4} {
    set row [column_row [expr {$pin_y + $step * $row_height}]]
    if {$row eq "NULL"} continue
    set row_y [[$row getBBox] yMin]
    set offset [expr {[dict exists $used $row_y] ? [dict get $used $row_y] : 0}]
    set width [expr {[[$inst getMaster] getWidth] + $spare_sites * [[$row getSite] getWidth]}]
    set x [expr {[[$row getBBox] xMax] - $offset - $width}]
    if {$x < [[$row getBBox] xMin]} continue
    dict set used $row_y [expr {$offset + $width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    return
  }
  utl::error FLW 944 "B's pin cells: no room in the column for [$inst getName]."
}

proc pin_y {iterm} {
  return [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
}

# TIE CELLS
set ties 0
foreach iterm [$sram_b getITerms] {
  if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
  foreach other [$net getITerms] {
    set tie [$other getInst]
    if {$tie ne $sram_b && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
      place_beside $tie [pin_y $iterm] 0
      incr ties
    }
  }
}

# READ-DATA REGISTERS
set registers 0
foreach iterm [$sram_b getITerms] {
  if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
  foreach load [[$iterm getNet] getITerms] {
    set register [$load getInst]
    if {$register eq $sram_b || [$register findITerm CLK] eq "NULL"} continue
    place_beside $register [pin_y $iterm] 4
    incr registers
  }
}
if {$registers != 64} {
  utl::error FLW 948 "B's pin cells: $registers of 64 read-data registers found."
}
utl::info FLW 943 "B's pin cells: $ties tie cells and $registers read-data registers fixed beside the pins."
