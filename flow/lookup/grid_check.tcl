set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failures {}

# VIA ARRAYS BY NET
# Each stack from TopMetal1 leaves one via array on its lowest layer, which is what is counted below.
proc via_boxes {net_name bottom_layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq $bottom_layer} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $boxes
}

proc overlapping {boxes x0 y0 x1 y1} {
  set count 0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      incr count
    }
  }
  return $count
}

# SRAM B
# Upright, B's Metal4 supply lines run east to west, and only TopMetal1 straps cross them.
set sram_b [$block findInst u_sram_b.u_macro]
foreach pin {VDD! VDDARRAY! VSS!} {
  set iterm [$sram_b findITerm $pin]
  set net [[$iterm getNet] getName]
  set vias [via_boxes $net Metal4]
  set counts {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ne "Metal4"} continue
    lappend counts [overlapping $vias [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  set unfed [llength [lsearch -all -exact $counts 0]]
  set histogram [dict create]
  foreach count $counts {
    dict incr histogram $count
  }
  puts [format "Grid: B %-10s %3d Metal4 lines, stacks a line %s, %d without" $pin [llength $counts] \
    [join [lmap {count lines} [lsort -stride 2 -integer -index 0 $histogram] { format "%d x%d" $lines $count }] ", "] $unfed]
  if {$unfed > 0} {
    lappend failures "$unfed of B's $pin lines have no stack"
  }
}

# RAILS
# Every Metal1 rail segment needs a stack. The band's rows are also counted on their own.
set band_bottom Inf
set band_top -Inf
foreach bterm [$block getBTerms] {
  if {[string match pbw_in_* [$bterm getName]]} {
    set band_bottom [expr {min($band_bottom, [[$bterm getBBox] yMin])}]
    set band_top [expr {max($band_top, [[$bterm getBBox] yMax])}]
  }
}
if {$band_bottom == Inf} {
  lappend failures "no bus pins"
}
foreach net {VDD VSS} {
  set vias [via_boxes $net Metal1]
  set rails 0
  set unfed 0
  set band_rails 0
  set band_least Inf
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal1"} continue
      set stacks [overlapping $vias [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      incr rails
      if {$stacks == 0} {
        incr unfed
        puts [format "Grid: %s rail at y %.2f from x %.2f to %.2f has no stack" $net [expr {[$wire yMin] / $dbu}] \
          [expr {[$wire xMin] / $dbu}] [expr {[$wire xMax] / $dbu}]]
      }
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      if {$y >= $band_bottom && $y <= $band_top} {
        incr band_rails
        set band_least [expr {min($band_least, $stacks)}]
      }
    }
  }
  puts [format "Grid: %s %d rail segments, %d without a stack; %d in the bus band, the least fed with %s stacks" \
    $net $rails $unfed $band_rails $band_least]
  if {$unfed > 0 || $band_rails == 0} {
    lappend failures "$unfed $net rails without a stack, $band_rails in the band"
  }
}

foreach failure $failures {
  puts "Grid: FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 916 "Grid check failed."
}
