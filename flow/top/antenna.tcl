# The partition abstracts carry no antenna values, so the router's own repair cannot see a long top wire into
# a partition's gate, or one from a partition's driver to a top gate. Every such net gets an sg13g2_antennanp
# beside the partition pin or beside the driven gate before global routing.
source [file join [file dirname [info script]] stock_calls.tcl]

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set halo [ord::microns_to_dbu $::env(TOP_LOOKUP_HALO)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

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

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PARTITION PINS
# Bus bits that pass straight from one partition to the next are left out when the pins are less
# than 100 um apart. That wire is a Metal5 stub across the 30 um channel, and a diode in the channel would
# only be pushed out to a row far away. The bus pins reach across the SRAMs, so the gap between the pin
# shapes counts, not their centres.
set short_hop [ord::microns_to_dbu 100]
set input_diodes 0
set gate_diodes 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "pcl_lookup"} continue
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lassign [centre [$iterm getBBox]] pin_x pin_y

    if {[$iterm isInputSignal]} {
      set hop 0
      foreach other [$net getITerms] {
        if {$other ne $iterm && [$other isOutputSignal] && [[[$other getInst] getMaster] isBlock]} {
          set near [$iterm getBBox]
          set far [$other getBBox]
          set gap_x [expr {max(0, max([$near xMin], [$far xMin]) - min([$near xMax], [$far xMax]))}]
          set gap_y [expr {max(0, max([$near yMin], [$far yMin]) - min([$near yMax], [$far yMax]))}]
          set hop [expr {$gap_x + $gap_y < $short_hop}]
        }
      }
      if {$hop} continue

      # The spot lies just outside the halo on the pin's nearest side. Detailed placement finds the free site.
      set west [expr {$pin_x - [$box xMin]}]
      set east [expr {[$box xMax] - $pin_x}]
      set south [expr {$pin_y - [$box yMin]}]
      if {$west < $east && $west < $south} {
        set x [expr {[$box xMin] - $halo - [$diode_master getWidth]}]
        set y $pin_y
      } elseif {$east < $south} {
        set x [expr {[$box xMax] + $halo}]
        set y $pin_y
      } else {
        set x $pin_x
        set y [expr {[$box yMin] - $halo - $row_height}]
      }
      add_diode $net $x $y
      incr input_diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        set load_box [[$load getInst] getBBox]
        add_diode $net [$load_box xMax] [$load_box yMin]
        incr gate_diodes
      }
    }
  }
}
utl::info FLW 995 "Antenna diodes: $input_diodes at partition inputs, $gate_diodes at gates driven by a partition."

# LEGALIZATION
global_connect
detailed_placement
check_placement -verbose
