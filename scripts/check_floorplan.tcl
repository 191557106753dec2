set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

set results {}
proc item {key passed text} {
  global results
  lappend results [list $key $passed $text]
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc config_value {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^export $name\\s*\\??=\\s*(\\S+)" $text -> value]} {
    error "$name is not set in $file"
  }
  return $value
}

proc limit_value {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$name\\s*=\\s*\"(\[^\"\]+)\"" $text -> value]} {
    error "$name is not set in $file"
  }
  return $value
}

set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $handle
}

# OUTLINE AND CELLS
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]
set cells {}
foreach inst [$block getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]] && ![[$inst getMaster] isFiller]} {
    lappend cells $inst
  }
}

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc find_macro {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "macro $name is missing"
  }
  return $inst
}

# A keep-out is given as {name dx dy}, or as {name west south east north} where its sides differ.
proc keepout_box {keepout} {
  lassign $keepout name west south east north
  if {$east eq ""} {
    set east $west
    set north $south
  }
  lassign [box_um [find_macro $name]] x0 y0 x1 y1
  return [list [expr {$x0 - $west}] [expr {$y0 - $south}] [expr {$x1 + $east}] [expr {$y1 + $north}]]
}

# Standard cells inside the keep-outs
proc keepout_violations {keepouts} {
  global cells
  set bad 0
  foreach keepout $keepouts {
    lassign [keepout_box $keepout] x0 y0 x1 y1
    set x0 [expr {$x0 + 0.01}]
    set y0 [expr {$y0 + 0.01}]
    set x1 [expr {$x1 - 0.01}]
    set y1 [expr {$y1 - 0.01}]
    foreach inst $cells {
      lassign [box_um $inst] cx0 cy0 cx1 cy1
      if {$cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0} {
        incr bad
      }
    }
  }
  return $bad
}

# Each port's side, layer and centre, from its first pin shape.
proc port_place {bterm} {
  global die_width die_height
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    return {none none 0 0}
  }
  set box [lindex $boxes 0]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set layer [[$box getTechLayer] getName]
  set side inside
  if {$y0 <= 0.01} {
    set side south
  } elseif {$y1 >= $die_height - 0.01} {
    set side north
  } elseif {$x0 <= 0.01} {
    set side west
  } elseif {$x1 >= $die_width - 0.01} {
    set side east
  }
  return [list $side $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# SCAN CHAINS
# A chain is traced from its scan_in port through buffers to the first scan data pin (SCD), then from each scan
# flop's Q to the next SCD, until a net reaches the scan_out port.
proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

proc next_hop {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop $inst]
      }
      if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> index]} {
        return [list block [$inst findITerm "scan_out\[$index\]"]]
      }
      if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]] || [string match "sg13g2_dlygate*" [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set found [next_hop [$output getNet]]
            if {[lindex $found 0] ne "none"} {
              return $found
            }
          }
        }
      }
    }
  }
  return {none {}}
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set start [$block findBTerm "scan_in\[$index\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    return {{} 0 0}
  }
  set net [$start getNet]
  set flops {}
  set partitions 0
  while {1} {
    lassign [next_hop $net] kind thing
    if {$kind eq "flop"} {
      if {[lsearch -exact $flops $thing] >= 0} {
        return [list $flops $partitions 0]
      }
      lappend flops $thing
      set net [[$thing findITerm Q] getNet]
    } elseif {$kind eq "block"} {
      incr partitions
      set net [$thing getNet]
    } elseif {$kind eq "port"} {
      return [list $flops $partitions [expr {[$thing getName] eq "scan_out\[$index\]"}]]
    } else {
      return [list $flops $partitions 0]
    }
    if {$net eq "NULL"} {
      return [list $flops $partitions 0]
    }
  }
}

proc check_chains {count} {
  global block
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      incr scan_flops
    }
  }
  set chained 0
  set crossed 0
  set broken {}
  set synchronizer_ends {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [trace_chain $index] flops partitions closed
    set length [llength $flops]
    incr chained $length
    incr crossed $partitions
    if {!$closed || $length + $partitions == 0} {
      lappend broken $index
    } elseif {$length && [string match "*stage1*" [[lindex $flops end] getName]]} {
      lappend synchronizer_ends $index
    }
  }
  set passed [expr {![llength $broken] && ![llength $synchronizer_ends] && $chained == $scan_flops}]
  return [list $passed "$count chains, $chained of $scan_flops scan flops chained, $crossed partition segments, broken: [expr {[llength $broken] ? $broken : {none}}], ending on a synchronizer's first stage: [expr {[llength $synchronizer_ends] ? $synchronizer_ends : {none}}]"]
}

# LEVELS
if {$level eq "lookup"} {
  set sram_a [find_macro u_sram_a.u_macro]
  set sram_b [find_macro u_sram_b.u_macro]
  set sram_c [find_macro u_sram_c.u_macro]

  # keep-outs where the rows are cut: 5 um beside each SRAM, 20 um above and below it, and 20 um on B's west pin edge
  set keepouts [list {u_sram_a.u_macro 5 20} {u_sram_b.u_macro 20 20 5 20} {u_sram_c.u_macro 5 20}]

  # utilization: standard cells over the core less the macros and their keep-outs
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_x0 [um [$core xMin]]
  set core_y0 [um [$core yMin]]
  set core_x1 [um [$core xMax]]
  set core_y1 [um [$core yMax]]
  set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  foreach keepout $keepouts {
    lassign [keepout_box $keepout] x0 y0 x1 y1
    set x0 [expr {max($x0, $core_x0)}]
    set y0 [expr {max($y0, $core_y0)}]
    set x1 [expr {min($x1, $core_x1)}]
    set y1 [expr {min($y1, $core_y1)}]
    set free_area [expr {$free_area - max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
  }
  set utilization [expr {100.0 * $cell_area / $free_area}]
  item lookup_utilization [expr {$utilization >= 45.0 && $utilization <= 55.0}] \
    [format "%.1f%% of %.3f mm2 (target 50%%, held to 45 to 55)" $utilization [expr {$free_area / 1e6}]]

  set bad [keepout_violations $keepouts]
  item lookup_keepout [expr {$bad == 0}] "$bad standard cells inside the SRAM keep-outs"

  # macro orientation and arrangement
  lassign [box_um $sram_a] ax0 ay0 ax1 ay1
  lassign [box_um $sram_b] bx0 by0 bx1 by1
  lassign [box_um $sram_c] cx0 cy0 cx1 cy1
  set orients "[$sram_a getOrient] [$sram_b getOrient] [$sram_c getOrient]"
  set channel [expr {$ay0 - $cy1}]
  set column [expr {$bx0 - $ax1}]
  set arranged [expr {$orients eq "R0 R270 MX" && $ax0 < 1.0 && $ay1 > $die_height - 5.0 && $bx1 > $die_width - 1.0 \
    && $by1 > $die_height - 5.0 && $cx0 < 1.0 && $cy0 < 5.0 && $channel >= 90.0 && $channel <= 120.0 && $column >= 40.0}]
  item lookup_macros $arranged [format \
    "A, B, C %s; middle channel %.1f um (90 to 120); column for B's pins %.1f um (at least 40)" \
    $orients $channel $column]

  # pin sides: the bus on Metal5 in at the west over C and out at the east below B, the rest south and east of C
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [port_place $bterm] side layer x y
    if {[string match pbw_in_* $name]} {
      set good [expr {$side eq "west" && $layer eq "Metal5" && $y > $cy0 && $y < $cy1}]
    } elseif {[string match pbw_out_* $name]} {
      set good [expr {$side eq "east" && $layer eq "Metal5" && $y < $by0}]
    } else {
      set good [expr {$side eq "south" && $x > $cx1}]
    }
    if {!$good} {
      lappend misplaced $name
    }
  }
  item lookup_pins [expr {![llength $misplaced]}] \
    "[llength $misplaced] ports off their side[expr {[llength $misplaced] ? " ([lrange $misplaced 0 4])" : ""}]"

  lassign [check_chains 4] passed text
  item lookup_chains $passed $text

  set top_layer [config_value flow/lookup/config.mk MAX_ROUTING_LAYER]
  set limit_layer [limit_value signoff/pcl_lookup.limits.toml top_layer]
  item lookup_layers [expr {$top_layer eq $limit_layer}] "flow routes signals up to $top_layer, the limit is $limit_layer"
} elseif {$level eq "top"} {
  set lookups {}
  foreach index {0 1 2 3} {
    lappend lookups [find_macro u_lookup$index]
  }
  set final [find_macro u_resolve.u_final_ram.u_macro]
  set action [find_macro u_resolve.u_action_ram.u_macro]

  # keep-outs: 10 um round each partition, 20 um round each shared table
  set bad [keepout_violations [list {u_lookup0 10 10} {u_lookup1 10 10} {u_lookup2 10 10} {u_lookup3 10 10} \
    {u_resolve.u_final_ram.u_macro 20 20} {u_resolve.u_action_ram.u_macro 20 20}]]
  item top_keepout [expr {$bad == 0}] "$bad standard cells inside the macro keep-outs"

  # partitions in a row along the north edge, R0, channels at most 40 um; the stack at mid-spine
  set row_good 1
  set widest 0.0
  set previous_x1 {}
  set top_y {}
  foreach inst $lookups {
    lassign [box_um $inst] x0 y0 x1 y1
    if {[$inst getOrient] ne "R0" || $y1 < $die_height - 30.0} {
      set row_good 0
    }
    if {$top_y ne "" && abs($y0 - $top_y) > 0.01} {
      set row_good 0
    }
    set top_y $y0
    if {$previous_x1 ne ""} {
      set gap [expr {$x0 - $previous_x1}]
      set widest [expr {max($widest, $gap)}]
      if {$gap < 0.0 || $gap > 40.0} {
        set row_good 0
      }
    }
    set previous_x1 $x1
  }
  lassign [box_um $final] fx0 fy0 fx1 fy1
  lassign [box_um $action] sx0 sy0 sx1 sy1
  lassign [box_um [lindex $lookups 1]] l1x0 l1y0 l1x1 l1y1
  lassign [box_um [lindex $lookups 2]] l2x0 l2y0 l2x1 l2y1
  set stack_channel [expr {$fy0 - $sy1}]
  set stack_good [expr {[$final getOrient] eq "R0" && [$action getOrient] eq "MX" && $stack_channel >= 100.0 \
    && $fx0 > $l1x0 && $fx1 < $l2x1 && $fy1 < $l1y0}]
  item top_macros [expr {$row_good && $stack_good}] [format \
    "partitions R0 in a row, widest channel %.1f um (at most 40); final %s over action %s, channel %.1f um (at least 100)" \
    $widest [$final getOrient] [$action getOrient] $stack_channel]

  # pin sides: header stream N under instance N, results and APB on the south edge, the bus at the west and east
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [port_place $bterm] side layer x y
    if {[regexp {^hdr([0-3])_} $name -> stream]} {
      lassign [box_um [lindex $lookups $stream]] x0 y0 x1 y1
      set good [expr {$side eq "south" && $x >= $x0 && $x <= $x1}]
    } elseif {[string match res_* $name] || [string match apb_* $name]} {
      set good [expr {$side eq "south"}]
    } elseif {[string match pbw_in_* $name]} {
      set good [expr {$side eq "west"}]
    } elseif {[string match pbw_out_* $name]} {
      set good [expr {$side eq "east"}]
    } else {
      set good [expr {$side ne "none" && $side ne "inside"}]
    }
    if {!$good} {
      lappend misplaced $name
    }
  }
  item top_pins [expr {![llength $misplaced]}] \
    "[llength $misplaced] ports off their side[expr {[llength $misplaced] ? " ([lrange $misplaced 0 4])" : ""}]"

  set aspect [expr {$die_width / $die_height}]
  item top_outline [expr {$aspect >= 2.8 && $aspect <= 3.4}] [format "die %.0f x %.0f um, %.2f to 1 (about 3 to 1)" \
    $die_width $die_height $aspect]

  lassign [check_chains 6] passed text
  item top_chains $passed $text

  set top_layer [config_value flow/top/config.mk MAX_ROUTING_LAYER]
  set limit_layer [limit_value signoff/pcl_top.limits.toml top_layer]
  item top_layers [expr {$top_layer eq $limit_layer}] "flow routes signals up to $top_layer, the limit is $limit_layer"
} else {
  error "LEVEL must be lookup or top, not $level"
}

# VERDICT
set failed 0
foreach result $results {
  lassign $result key passed text
  if {$passed} {
    set verdict PASS
  } elseif {[lsearch -exact $pending $key] >= 0} {
    set verdict OPEN
  } else {
    set verdict FAIL
    incr failed
  }
  puts [format "%-5s %-20s %s" $verdict $key $text]
}
puts "floorplan $level: [llength $results] items, $failed failed"
if {$failed} {
  exit 1
}
