set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spare_reach 200.0

# GROUP MIXES
# Each master is followed by the tie level of its inputs. A group keeps a tiehi beside its tielo cells, so that an
# ECO finds both constants at hand. The flop is held in reset with its clock low.
set spare_mixes {
  full {
    sg13g2_inv_1 lo sg13g2_inv_1 lo sg13g2_nand2_1 hi sg13g2_nor2_1 lo sg13g2_a21o_1 hi sg13g2_o21ai_1 lo
    sg13g2_mux2_1 lo sg13g2_buf_4 lo sg13g2_dfrbp_1 lo
  }
  small {
    sg13g2_inv_1 lo sg13g2_nand2_1 hi sg13g2_nor2_1 lo sg13g2_dfrbp_1 lo
  }
}

# KEEP-OUTS
# Spares stay off every placement blockage, soft ones too, and off the areas that the level names.
set spare_blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach area $spare_keepouts {
  lappend spare_blocked [lmap value $area { expr {round($value * $dbu)} }]
}

# Spares are created FIRM on free sites, so that detailed placement moves the functional cells around them. Left
# movable, the strips' groups were pushed a row into the bus band. A group therefore avoids every fixed cell too.
set spare_fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend spare_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Creates one group in a single row near (x, y) in microns and returns its instances. The group takes the nearest
# free row segment within 40 um, since rows are cut around every macro and keep-out.
proc spare_group {name x y kind} {
  upvar spare_mixes spare_mixes spare_blocked spare_blocked spare_fixed spare_fixed dbu dbu
  set block [ord::get_db_block]
  set db [ord::get_db]

  set cells {}
  set width 0
  foreach {master_name level} [dict get $spare_mixes $kind] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 1101 "Spare cells: no master $master_name."
    }
    lappend cells [list $master $level]
    incr width [$master getWidth]
  }
  set pins_by_level [dict create lo 0 hi 0]
  foreach cell $cells {
    lassign $cell master level
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        dict incr pins_by_level $level
      }
    }
  }
  set tie_master(lo) [$db findMaster sg13g2_tielo]
  set tie_master(hi) [$db findMaster sg13g2_tiehi]
  foreach level {lo hi} {
    set tie_count($level) [expr {int(ceil([dict get $pins_by_level $level] / 8.0))}]
    incr width [expr {$tie_count($level) * [$tie_master($level) getWidth]}]
  }

  # SPOT
  set target_x [expr {round($x * $dbu) - $width / 2}]
  set target_y [expr {round($y * $dbu)}]
  set reach [expr {50 * $dbu + $width}]
  set nearby $spare_blocked
  foreach area $spare_fixed {
    lassign $area x0 y0 x1 y1
    if {$x1 > $target_x - $reach && $x0 < $target_x + $reach && $y1 > $target_y - $reach && $y0 < $target_y + $reach} {
      lappend nearby $area
    }
  }
  set spot {}
  set best Inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set site_width [[$row getSite] getWidth]
    set dy [expr {abs($row_y + [$box dy] / 2 - $target_y)}]
    if {$dy > 40 * $dbu || [$box dx] < $width} continue
    set low [expr {max([$box xMin], $target_x - 40 * $dbu)}]
    set low [expr {[$box xMin] + ($low - [$box xMin] + $site_width - 1) / $site_width * $site_width}]
    set high [expr {min([$box xMax] - $width, $target_x + 40 * $dbu)}]
    for {set left $low} {$left <= $high} {incr left $site_width} {
      set distance [expr {hypot($left - $target_x, $dy)}]
      if {$distance >= $best} continue
      set clear 1
      foreach area $nearby {
        lassign $area x0 y0 x1 y1
        if {$left < $x1 && $left + $width > $x0 && $row_y < $y1 && $row_y + [$box dy] > $y0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best $distance
        set spot [list $left $row_y [$row getOrient]]
      }
    }
  }
  if {![llength $spot]} {
    utl::error FLW 1102 [format "Spare cells: no free row within 40 um of (%.2f %.2f) for group %s." $x $y $name]
  }
  lassign $spot left row_y orient

  # TIE CELLS
  set left_now $left
  set created {}
  foreach level {lo hi} {
    set pins($level) {}
    for {set index 0} {$index < $tie_count($level)} {incr index} {
      set tie [odb::dbInst_create $block $tie_master($level) ${name}_tie${level}$index]
      set net [odb::dbNet_create $block ${name}_tie${level}${index}_net]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend created $tie
      lappend pins($level) $net
    }
  }

  # CELLS
  set loads [dict create lo 0 hi 0]
  set index 0
  foreach cell $cells {
    lassign $cell master level
    set inst [odb::dbInst_create $block $master ${name}_[string map {sg13g2_ {}} [$master getName]]_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
      set load [dict get $loads $level]
      $iterm connect [lindex $pins($level) [expr {$load / 8}]]
      dict incr loads $level
    }
    lappend created $inst
    incr index
  }

  foreach inst $created {
    $inst setOrient $orient
    $inst setLocation $left_now $row_y
    $inst setPlacementStatus FIRM
    incr left_now [[$inst getMaster] getWidth]
  }
  set row_top [expr {$row_y + [[[lindex $created 0] getMaster] getHeight]}]
  lappend spare_fixed [list $left $row_y $left_now $row_top]

  # global_connect skips dont_touch cells, so the supplies are joined first. A dont_touch flop stops the clock
  # tree builder, so the flop stays free.
  global_connect
  foreach inst $created {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  return $created
}

# GROUPS
# Every region gets a grid of groups, one at the centre of each cell of the grid. A region without a grid is only
# checked for reach.
set spare_spots {}
set spare_lines {}
set spare_area 0.0
foreach region $spare_regions {
  lassign $region region_name box columns rows kind
  lassign $box x0 y0 x1 y1
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
      set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
      set name spare_${region_name}_[expr {$row * $columns + $column}]
      set insts [spare_group $name $x $y $kind]

      set mix [dict create]
      set box_x0 Inf
      set box_x1 -Inf
      foreach inst $insts {
        set master [$inst getMaster]
        dict incr mix [string map {sg13g2_ {}} [$master getName]]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set box_x0 [expr {min($box_x0, [[$inst getBBox] xMin])}]
        set box_x1 [expr {max($box_x1, [[$inst getBBox] xMax])}]
      }
      set group_box [[lindex $insts 0] getBBox]
      set group_y [$group_box yMin]
      set centre_x [expr {($box_x0 + $box_x1) / 2.0 / $dbu}]
      set centre_y [expr {($group_y + [$group_box yMax]) / 2.0 / $dbu}]
      lappend spare_spots [list $centre_x $centre_y]
      lappend spare_lines [format "%-24s %-10s %8.2f %8.2f  %s" $name $region_name \
        [expr {$box_x0 / double($dbu)}] [expr {$group_y / double($dbu)}] \
        [join [lmap {cell count} $mix { expr {$count > 1 ? "$count $cell" : $cell} }] ", "]]
    }
  }
}

# REACH
# Every point of a region, on a 10 um grid, must lie within reach of a group centre.
set spare_failures {}
set reach_lines {}
foreach region $spare_regions {
  lassign $region region_name box
  lassign $box x0 y0 x1 y1
  set worst 0.0
  for {set y $y0} {$y <= $y1} {set y [expr {$y + 10.0}]} {
    for {set x $x0} {$x <= $x1} {set x [expr {$x + 10.0}]} {
      set nearest Inf
      foreach spot $spare_spots {
        set nearest [expr {min($nearest, hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y))}]
      }
      set worst [expr {max($worst, $nearest)}]
    }
  }
  lappend reach_lines [format "region %-10s farthest point %6.1f um from a group" $region_name $worst]
  if {$worst > $spare_reach} {
    lappend spare_failures [format "region %s has a point %.1f um from the nearest group" $region_name $worst]
  }
}

# REPORT
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $spare_report w]
puts $report "Spare cell groups of [$block getName], written by flow/common/spare_cells.tcl after global placement."
puts $report "Locations are the lower-left corner of each group before detailed placement, in um."
puts $report ""
puts $report [format "%-24s %-10s %8s %8s  %s" group region x y cells]
foreach line $spare_lines {
  puts $report $line
}
puts $report ""
foreach line $reach_lines {
  puts $report $line
}
puts $report [format "spare area %.1f um2 in %d groups, %.2f%% of %.0f um2 of standard cells" \
  $spare_area [llength $spare_lines] [expr {100.0 * $spare_area / $cell_area}] $cell_area]
foreach failure $spare_failures {
  puts $report "FAIL $failure"
}
close $report
utl::info FLW 1103 [format "Spare cells: %d groups, %.1f um2 (%.2f%%), report in %s." [llength $spare_lines] \
  $spare_area [expr {100.0 * $spare_area / $cell_area}] $spare_report]
if {[llength $spare_failures]} {
  utl::error FLW 1104 "Spare cells: [join $spare_failures {; }]."
}
