# The router's antenna checker ignores a partition pin's own metal (ANTENNAPARTIALMETALAREA in its abstract), so
# its repair cannot see a partition's wire joined to a top gate that the partition drives. Each such gate gets an
# sg13g2_antennanp beside it before global routing. The partition protects its own inputs with a diode beside
# each input pin.
source [file join [file dirname [info script]] stock_calls.tcl]

set block [ord::get_db_block]

# Hook scripts run inside a proc, so the counter is global.
set ::diode_count 0
proc add_diode {net x y} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode [odb::dbInst_create [ord::get_db_block] $master partition_diode_$::diode_count]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diode_count
}

# GATES DRIVEN BY A PARTITION
set gate_diodes 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "pcl_lookup"} continue
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
      set load_box [[$load getInst] getBBox]
      add_diode $net [$load_box xMax] [$load_box yMin]
      incr gate_diodes
    }
  }
}
if {!$gate_diodes} {
  utl::error FLW 979 "Antenna diodes: no gate driven by a partition."
}
utl::info FLW 995 "Antenna diodes: $gate_diodes at gates driven by a partition."

# INPUT PIN DIODES
# A chip's wire joins each input net at the pin, after this level's antenna checks. Every input pin gets its own
# diode in the nearest row, clock and test pins included, so that the gate behind it is protected whatever metal
# the chip adds. The ECO keeps these diodes by their names.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 956 "Input pin diodes: [$bterm getName] has no net."
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax] - [$diode_master getWidth]) / 2}]
  set y [expr {([$box yMin] + [$box yMax] - [$diode_master getHeight]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  set diode [odb::dbInst_create $block $diode_master [string map {[ _ ] {}} [$bterm getName]]_pin_diode]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

# LEGALIZATION
global_connect
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] pin_diode_check.tcl]

# TABLE EDGES
source [file join [file dirname [info script]] sram_edges.tcl]
