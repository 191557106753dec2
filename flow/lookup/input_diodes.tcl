# INPUT PIN DIODES
# The top's wire joins an input net at the pin, so the gate behind it collects the top's metal too, and this
# level's antenna check never sees that metal. Every input pin gets an sg13g2_antennanp beside it in the nearest
# row. The bus inputs already have theirs beside their port buffers (bus_ports.tcl).
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]

set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [string match pbw_* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue

  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  set diode [odb::dbInst_create $block $diode_master [string map {[ _ ] {}} [$bterm getName]]_diode]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr count
}
if {!$count} {
  utl::error FLW 946 "Input pin diodes: no input pins found."
}

global_connect
detailed_placement
check_placement -verbose
utl::info FLW 945 "Input pin diodes: $count placed beside their pins."
