set odb_file [expr {[info exists ::env(PIN_MAP_ODB)] ? $::env(PIN_MAP_ODB) \
  : "build/top-eco/results/ihp-sg13g2/pcl_top/base/6_final.odb"}]
read_db $odb_file
set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um {value} {
  return [format %.2f [microns $value]]
}

# A reStructuredText table with its title, header row first
proc rst_table {title rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set length [string length $cell]
      if {$column >= [llength $widths]} {
        lappend widths $length
      } elseif {$length > [lindex $widths $column]} {
        lset widths $column $length
      }
      incr column
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list ".. table:: $title" "" "   $rule"]
  set index 0
  foreach row $rows {
    set cells {}
    set column 0
    foreach width $widths {
      set cell [lindex $row $column]
      if {$cell eq ""} {
        set cell "\\-"
      }
      lappend cells [format "%-*s" $width $cell]
      incr column
    }
    lappend lines "   [string trimright [join $cells "  "]]"
    if {$index == 0} {
      lappend lines "   $rule"
    }
    incr index
  }
  lappend lines "   $rule" ""

  # One puts a line. A whole table in one puts came out of OpenROAD with a stretch of text repeated.
  foreach line $lines {
    puts $line
  }
}

# Smallest and largest step between sorted positions
proc steps {positions} {
  set positions [lsort -real $positions]
  set gaps {}
  for {set i 1} {$i < [llength $positions]} {incr i} {
    lappend gaps [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]]}]
  }
  if {![llength $gaps]} {
    return ""
  }
  set low [format %.2f [tcl::mathfunc::min {*}$gaps]]
  set high [format %.2f [tcl::mathfunc::max {*}$gaps]]
  if {$low eq $high} {
    return $low
  }
  return "$low to $high"
}

# DIE
set die [$block getDieArea]
set core [$block getCoreArea]
rst_table "Outline" [list \
  {area "x from" "x to" "y from" "y to" width height} \
  [list die [um [$die xMin]] [um [$die xMax]] [um [$die yMin]] [um [$die yMax]] [um [$die dx]] [um [$die dy]]] \
  [list core [um [$core xMin]] [um [$core xMax]] [um [$core yMin]] [um [$core yMax]] [um [$core dx]] [um [$core dy]]]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list ``[$inst getName]`` [[$inst getMaster] getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}
rst_table "Macros" [list {instance master orientation "x from" "x to" "y from" "y to"} {*}[lsort -index 0 $macros]]

# SIGNAL PINS
# One entry a pin with its name, vector, bit, direction, edge, layer, centre along the edge and size.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    error "$name has [llength $boxes] pin shapes, the tables expect one"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    error "$name does not touch the die edge"
  }
  if {$edge in {south north}} {
    set along [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set size "[um [$box getDX]] x [um [$box getDY]]"
  } else {
    set along [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set size "[um [$box getDY]] x [um [$box getDX]]"
  }
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> vector bit]} {
    set vector $name
    set bit ""
  }
  set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  lappend pins [list $name $vector $bit $direction $edge $layer [microns $along] $size]
}

set interfaces {
  hdr0 {^hdr0_}
  hdr1 {^hdr1_}
  hdr2 {^hdr2_}
  hdr3 {^hdr3_}
  res {^res_}
  apb {^apb_}
  pbw_in {^pbw_in_}
  pbw_out {^pbw_out_}
  clk {^clk$}
  pclk {^pclk$}
  rst_n {^rst_n$}
  presetn {^presetn$}
  scan_en {^scan_en$}
  test_mode {^test_mode$}
  {scan_in[3:0]} {^scan_in\[[0-3]\]$}
  {scan_in[4]} {^scan_in\[4\]$}
  {scan_in[5]} {^scan_in\[5\]$}
  {scan_out[3:0]} {^scan_out\[[0-3]\]$}
  {scan_out[4]} {^scan_out\[4\]$}
  {scan_out[5]} {^scan_out\[5\]$}
}

proc unique {pins field} {
  return [join [lsort -unique [lmap pin $pins { lindex $pin $field }]] ", "]
}

set rows {{interface dir bits edge layer "from (um)" "to (um)" "pitch (um)" "pin (um)"}}
set placed 0
dict for {label pattern} $interfaces {
  set members [lsearch -all -inline -regexp -index 0 $pins $pattern]
  if {![llength $members]} {
    error "no port matches $label"
  }
  incr placed [llength $members]
  set positions [lmap pin $members { lindex $pin 6 }]
  lappend rows [list ``$label`` [unique $members 3] [llength $members] [unique $members 4] [unique $members 5] \
    [format %.2f [tcl::mathfunc::min {*}$positions]] [format %.2f [tcl::mathfunc::max {*}$positions]] \
    [steps $positions] [unique $members 7]]
}
if {$placed != [llength $pins]} {
  error "[expr {[llength $pins] - $placed}] signal ports belong to no interface"
}
rst_table "Signal pins by interface" $rows

# CELLS AT THE PINS
# The cells on each pin's net inside the block, counted by master, and how many pins have an antenna diode on it.
set rows {{interface "cells on the pin nets" "pins with a diode"}}
dict for {label pattern} $interfaces {
  set cells {}
  set protected 0
  set members [lsearch -all -inline -regexp -index 0 $pins $pattern]
  foreach pin $members {
    set diode 0
    foreach iterm [[[$block findBTerm [lindex $pin 0]] getNet] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {$master eq "sg13g2_antennanp"} {
        set diode 1
      } else {
        dict incr cells $master
      }
    }
    incr protected $diode
  }
  set names [lmap {master count} $cells { expr {$count > 1 ? "$count $master" : $master} }]
  lappend rows [list ``$label`` [join $names ", "] "$protected of [llength $members]"]
}
rst_table "Cells at the pins" $rows

# PINS BY PORT
# Bit 0 and the highest bit, and whether the bits run up or down the edge in index order. A vector whose bits lie
# far apart, such as the scan ports, is listed bit by bit.
set rows {{port dir bits edge layer "bit 0 at (um)" "last bit at (um)" "order, pitch (um)"}}
foreach vector [lsort -unique [lmap pin $pins { lindex $pin 1 }]] {
  set members [lsearch -all -inline -exact -index 1 $pins $vector]
  if {[llength $members] > 1} {
    set members [lsort -integer -index 2 $members]
  }
  set positions [lmap pin $members { lindex $pin 6 }]
  set order ""
  if {[llength $members] > 1} {
    set gaps [split [string map {" to " " "} [steps $positions]]]
    if {$positions eq [lsort -real -increasing $positions]} {
      set order "rising, [steps $positions]"
    } elseif {$positions eq [lsort -real -decreasing $positions]} {
      set order "falling, [steps $positions]"
    }
    if {$order eq "" || [lindex $gaps end] > 10 * [lindex $gaps 0]} {
      foreach pin $members {
        lassign $pin name - - direction edge layer along
        lappend rows [list ``$name`` $direction 1 $edge $layer [format %.2f $along] "" ""]
      }
      continue
    }
  }
  lassign [lindex $members 0] - - - direction edge layer
  set last ""
  if {[llength $members] > 1} {
    set last [format %.2f [lindex $positions end]]
  }
  lappend rows [list ``$vector`` $direction [llength $members] $edge $layer [format %.2f [lindex $positions 0]] \
    $last $order]
}
rst_table "Signal pins by port" $rows

# SUPPLY PINS
set rows {{net layer shapes direction "width (um)" "x (um)" "y of first and last centre (um)" "pitch (um)"}}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes $box
    }
  }
  set layers [lsort -unique [lmap box $shapes { [$box getTechLayer] getName }]]
  set directions [lsort -unique [lmap box $shapes { expr {[$box getDX] > [$box getDY] ? "east-west" : "north-south"} }]]
  set widths [lsort -unique [lmap box $shapes { um [expr {min([$box getDX], [$box getDY])}] }]]
  set spans [lsort -unique [lmap box $shapes { list [um [$box xMin]] [um [$box xMax]] }]]
  set centres [lsort -real [lmap box $shapes { microns [expr {([$box yMin] + [$box yMax]) / 2.0}] }]]
  lappend rows [list $name [join $layers ", "] [llength $shapes] [join $directions ", "] [join $widths ", "] \
    [join [lmap span $spans { join $span " to " }] ", "] \
    "[format %.2f [lindex $centres 0]] to [format %.2f [lindex $centres end]]" [steps $centres]]
}
rst_table "Supply pins" $rows

# SUPPLY STRAPS
# Special wires of the top cell by layer, direction and width, without the via landings. The partitions' own grids
# are not in this database.
proc usual_step {positions} {
  set positions [lsort -real $positions]
  set counts {}
  for {set i 1} {$i < [llength $positions]} {incr i} {
    dict incr counts [format %.2f [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]]}]]
  }
  if {![dict size $counts]} {
    return ""
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

set rows {{net layer direction "width (um)" shapes "lines" "usual pitch (um)" "all steps (um)"}}
foreach name {VDD VSS} {
  set groups {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set upright [expr {[$box getDY] > [$box getDX]}]
      if {[microns [expr {max([$box getDX], [$box getDY])}]] < 10.0} continue
      set width [um [expr {$upright ? [$box getDX] : [$box getDY]}]]
      set centre [microns [expr {$upright ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]]
      dict lappend groups [list $layer [expr {$upright ? "north-south" : "east-west"}] $width] $centre
    }
  }
  foreach key [lsort -index 0 [dict keys $groups]] {
    set centres [lsort -unique -real [dict get $groups $key]]
    set lines ""
    set usual ""
    set all ""
    if {[lindex $key 0] in {TopMetal1 TopMetal2}} {
      set lines [llength $centres]
      set usual [usual_step $centres]
      set all [steps $centres]
    }
    lappend rows [list $name {*}$key [llength [dict get $groups $key]] $lines $usual $all]
  }
}
rst_table "Supply shapes of the top cell" $rows
