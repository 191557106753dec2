set level $::env(LEVEL)
if {![file readable $::env(ODB)]} {
  error "database '$::env(ODB)' cannot be read"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set results {}

proc item {name passed figure bar} {
  global results
  lappend results [list $name $passed $figure $bar]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is missing"
  }
  return $inst
}

proc box_um {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

if {$level eq "lookup"} {
  # UTILIZATION
  # Every standard cell counts, taps and antenna diodes too, but not the filler. The halos are the row cuts of
  # the tap stage, clipped to the core. They are 5 um beside each SRAM and 20 um above and below it, and 20 um on
  # the west pin edge of the upright B. Each halo is listed as west, south, east and north.
  set utilization_low 45.0
  set utilization_high 55.0
  set halos {
    u_sram_a.u_macro {5.0 20.0 5.0 20.0}
    u_sram_b.u_macro {20.0 20.0 5.0 20.0}
    u_sram_c.u_macro {5.0 20.0 5.0 20.0}
  }

  set cell_area 0.0
  set cells 0
  set srams 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr srams
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
      incr cells
    }
  }
  if {$srams != [dict size $halos]} {
    error "$srams macros in the partition instead of [dict size $halos]"
  }

  lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  dict for {name halo} $halos {
    lassign $halo west south east north
    lassign [box_um [[find_inst $name] getBBox]] x0 y0 x1 y1
    set x0 [expr {max($x0 - $west, $core_x0)}]
    set y0 [expr {max($y0 - $south, $core_y0)}]
    set x1 [expr {min($x1 + $east, $core_x1)}]
    set y1 [expr {min($y1 + $north, $core_y1)}]
    set free_area [expr {$free_area - max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
  }
  if {$free_area <= 0.0} {
    error "the SRAMs and their halos cover the whole core"
  }
  set utilization [expr {100.0 * $cell_area / $free_area}]
  item lookup_utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "%.1f%% (%d cells, %.0f um2 over %.0f um2)" $utilization $cells $cell_area $free_area] \
    [format "50%% target, %.0f%% to %.0f%%" $utilization_low $utilization_high]
} elseif {$level eq "top"} {
  # CHANNELS
  # Neighbours are taken in west-to-east order of the instances, whatever their names.
  set channel_limit 40.0
  set lookups {}
  foreach index {0 1 2 3} {
    lassign [box_um [[find_inst u_lookup$index] getBBox]] x0 y0 x1 y1
    lappend lookups [list u_lookup$index $x0 $x1]
  }
  set lookups [lsort -real -index 1 $lookups]
  for {set index 1} {$index < [llength $lookups]} {incr index} {
    lassign [lindex $lookups [expr {$index - 1}]] west_name - west_x1
    lassign [lindex $lookups $index] east_name east_x0 -
    set gap [expr {$east_x0 - $west_x1}]
    item top_channel_${west_name}_$east_name [expr {$gap >= 0.0 && $gap <= $channel_limit}] \
      [format "%.2f um" $gap] [format "0 to %.0f um" $channel_limit]
  }

  # OUTLINE
  set aspect_low 2.7
  set aspect_high 3.3
  lassign [box_um [$block getDieArea]] x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set aspect [expr {$width / $height}]
  item top_outline_aspect [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
    [format "%.2f to 1 (%.2f x %.2f um)" $aspect $width $height] [format "%.1f to %.1f" $aspect_low $aspect_high]
} else {
  error "LEVEL must be lookup or top, not $level"
}

# VERDICT
set failed 0
foreach result $results {
  lassign $result name passed figure bar
  if {!$passed} {
    incr failed
  }
  puts [format "%-5s %-32s  %-60s  %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure $bar]
}
if {$failed} {
  exit 1
}
