set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# INPUT PIN DIODES
# Every input pin must have its own diode on its net. Distances are Manhattan, from the centre of the pin to the
# centre of its diode.
set inputs 0
set farthest 0
set farthest_pin ""
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  incr inputs
  set diode [$block findInst [string map {[ _ ] {}} [$bterm getName]]_pin_diode]
  if {$diode eq "NULL" || [$bterm getNet] eq "NULL" || [[$diode findITerm A] getNet] ne [$bterm getNet]
      || [[$diode getMaster] getName] ne "sg13g2_antennanp"} {
    lappend missing [$bterm getName]
    continue
  }
  set pin [$bterm getBBox]
  set cell [$diode getBBox]
  set distance [expr {(abs([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) \
    + abs([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax])) / 2.0 / $micron}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_pin [$bterm getName]
  }
}

# REPORT
set placed [expr {$inputs - [llength $missing]}]
set report [open $::env(REPORTS_DIR)/pin_diodes.rpt w]
puts $report "# Written by flow/top/pin_diode_check.tcl."
puts $report "input pins                $inputs"
puts $report "pins with their diode     $placed"
puts $report "farthest from its pin     [format %.2f $farthest] um ($farthest_pin)"
puts $report "input pins without diode  [llength $missing] $missing"
close $report
if {[llength $missing] || !$inputs} {
  utl::error FLW 957 "Input pin diodes: [llength $missing] of $inputs input pins have no diode on their net:\
    [lrange $missing 0 9]"
}
utl::info FLW 958 "Input pin diodes: $placed of $inputs pins, the farthest diode [format %.2f $farthest] um\
  from $farthest_pin."
