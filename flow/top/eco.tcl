source $::env(SCRIPTS_DIR)/load.tcl

# START DATABASE
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_START)
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] sram_edges.tcl]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# The modes are read as sign-off reads them, with the tree built and scan enable and test mode held.
set ::SIGNOFF_MODE 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# The partitions' early views are the minimum libraries, as in cts.tcl. The constraints have timed the clock
# tree already, so the delays are found again.
foreach corner $::env(CORNERS) {
  read_liberty -corner $corner -min $::env(TOP_LOOKUP_VIEWS)/pcl_lookup_${corner}_early.lib
}
sta::delays_invalid

# PARASITICS
# The route's own extraction. Extracting again in this session rewrites the wires in a form that the detailed
# router rejects (DRT-1010). Nets that the repairs change take the placement estimate.
estimate_parasitics -placement
read_spef $::env(ECO_START_SPEF)

proc report_state {title} {
  puts "ECO, $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Every cell and net of the start, so that only what the repairs touch is legalized and rerouted
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# ANTENNA DIODES
# The router's repair puts a diode wherever legalization finds room. At the crowded ends of the bus strips that
# was up to 250 um from the hold buffer that it protects, and the long branch to the diode, joined to the gate
# below Metal5 and to the diode only above it, was itself what broke the rule on Metal4. For each gate over the
# rule, diodes more than 20 um from every gate of its net are removed, and a new one goes on the nearest free
# site within reach.
# Gates above 90% of a cumulative limit are mended too. The kit's deck read up to 2% more than the router's
# checker (hold5395 at 197.0 of 200 read 200.9 on the layout). A gate comes back with its resize flag set only
# when it is over the rule in a round that resizes. A partition's pins are left to the router's repair, since
# the diode would go beside the partition's origin.
proc antenna_gates {report_file {resize 0}} {
  set block [ord::get_db_block]
  set gates [dict create]
  set pin ""
  set ratio 0
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)/([^/\s]+)\s} $line -> inst_name mterm_name]} {
      if {[$block findInst $inst_name] eq "NULL"} {
        set inst_name [string map {\\ {}} $inst_name]
      }
      set inst [$block findInst $inst_name]
      set pin [expr {$inst ne "NULL" && [[$inst getMaster] isBlock] ? "" : [list $inst_name $mterm_name]}]
    } elseif {[regexp {^\s*Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {$pin ne "" && ([string match *VIOLATED* $line] ||
        ([regexp {^\s*Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit] && $limit > 0 &&
        $ratio > 0.9 * $limit))} {
      set flag [expr {$resize && [string match *VIOLATED* $line]}]
      if {![dict exists $gates $pin] || $flag} {
        dict set gates $pin $flag
      }
    }
  }
  close $report
  return [lmap {pin flag} $gates { list {*}$pin $flag }]
}

proc free_spot {inst width} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set reach_x [ord::microns_to_dbu 30]
  set reach_y [ord::microns_to_dbu 20]
  set x0 [expr {$x - $reach_x}]
  set x1 [expr {$x + $reach_x}]
  set y0 [expr {$y - $reach_y}]
  set y1 [expr {$y + $reach_y}]
  set obstacles {}
  foreach box [concat [lmap other [$block getInsts] { $other getBBox }] \
      [lmap blockage [$block getBlockages] { $blockage getBBox }]] {
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {$row_y < $y0 || $row_y > $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
    set busy {}
    foreach obstacle $obstacles {
      lassign $obstacle left bottom right top
      if {$top > $row_y && $bottom < [$row_box yMax]} {
        lappend busy [list $left $right]
      }
    }
    set pitch [[$row getSite] getWidth]
    set origin [$row_box xMin]
    set site_x [expr {$origin + max(0, ($x0 - $origin + $pitch - 1) / $pitch) * $pitch}]
    for {} {$site_x + $width <= min([$row_box xMax], $x1)} {incr site_x $pitch} {
      set free 1
      foreach span $busy {
        if {[lindex $span 1] > $site_x && [lindex $span 0] < $site_x + $width} {
          set free 0
          break
        }
      }
      set distance [expr {abs($site_x - $x) + abs($row_y - $y)}]
      if {$free && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $site_x $row_y [$row getOrient]]
      }
    }
  }
  return $best
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ::eco_diodes {}
set ::eco_resized {}
proc mend_antenna {inst_name mterm_name {resize 0}} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 997 "ECO: antenna report names $inst_name, which is not in the design."
  }

  # A buffer that is still over the rule after the first round gets the largest input gate of its family, which
  # divides the ratio by up to 4.6.
  set master_name [[$inst getMaster] getName]
  if {$resize && [regexp {^sg13g2_buf_[1248]$} $master_name]} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    lappend ::eco_resized $inst_name
    utl::info FLW 986 "ECO: $inst_name resized from $master_name to sg13g2_buf_16 for the antenna ratio at its input."
  }
  set net [[$inst findITerm $mterm_name] getNet]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

  set gates {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $diode_master} {
      lappend diodes [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend gates [pin_centre $iterm]
    }
  }
  set near [ord::microns_to_dbu 20]
  foreach diode $diodes {
    lassign [$diode getLocation] diode_x diode_y
    set far 1
    foreach gate $gates {
      lassign $gate gate_x gate_y
      if {abs($gate_x - $diode_x) + abs($gate_y - $diode_y) <= $near} {
        set far 0
      }
    }
    # The input pin diodes of antenna.tcl stay beside their pins.
    if {$far && ![string match *_pin_diode [$diode getName]]} {
      utl::info FLW 989 "ECO: diode [$diode getName] removed from [$net getName], over 20 um from its gates."
      odb::dbInst_destroy $diode
    }
  }

  set spot [free_spot $inst [$diode_master getWidth]]
  if {$spot eq ""} {
    utl::info FLW 998 "ECO: no free site within 20 um of $inst_name for a diode on [$net getName]."
    return [$net getName]
  }
  lassign $spot distance x y orient
  set diode [odb::dbInst_create $block $diode_master eco_diode_[llength $::eco_diodes]]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend ::eco_diodes [$diode getName]
  utl::info FLW 999 "ECO: diode [$diode getName] beside $inst_name/$mterm_name on [$net getName],\
    [ord::dbu_to_microns $distance] um away."
  return [$net getName]
}

check_antennas -verbose -report_file $::env(REPORTS_DIR)/eco_start_antennas.log
set start_antenna_gates [antenna_gates $::env(REPORTS_DIR)/eco_start_antennas.log]

global_route -start_incremental

# FUNCTIONAL MODE
report_state "functional mode before repair"
repair_design -slew_margin 20 -cap_margin 20 -verbose

# TABLE INPUTS
# repair_design left a long route from a distant driver (a hold delay cell, a small buffer) to a shared table's
# input, where the kit's limit of 0.595 ns at the slow corner binds at the far end. Each table input still
# above 0.45 ns gets a buffer beside its pin, on the bottom edge. Tie nets are left alone, since the frozen
# clock tree lists the tie cells at the tables.
set pin_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "pcl_lookup"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [lsearch -inline -glob [lmap other [$net getITerms] {
      expr {[$other isOutputSignal] ? [[[$other getInst] getMaster] getName] : ""}
    }] ?*]
    if {[string match *tie* $driver]} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] <= 0.45} continue
    set pin_box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {[[$inst getBBox] yMin] - [ord::microns_to_dbu 5]}]]
    set name eco_pin_buffer_$pin_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list $x $y] -buffer_name $name \
      -net_name ${name}_net
    utl::info FLW 996 "ECO: [get_full_name $pin] behind $driver gets buffer $name."
    incr pin_buffers
  }
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# SHIFT MODE
# The shift constraints replace the functional ones clock by clock and port by port, and keep the same
# exceptions with the shift period as bound.
read_sdc $::env(TOP_SHIFT_SDC)
report_state "shift mode before repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Hold repair can leave endpoints, and it does not repair removal. Each such pin gets a delay cell of its own.
proc delay_endpoints {mode} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN)]
  set count 0
  set ports {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      lappend ports [get_full_name $pin]
      continue
    }
    set name eco_${mode}_delay_$count
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin] -buffer_name $name -net_name ${name}_net
    incr count
  }
  utl::info FLW 990 "ECO, $mode mode: $count endpoints below the hold margin got a delay cell each."
  if {[llength $ports]} {
    utl::warn FLW 992 "ECO, $mode mode: output ports below the hold margin, left as they are: $ports"
  }
}
delay_endpoints shift
read_sdc $::env(TOP_SDC)
delay_endpoints func
report_state "functional mode after repair"

# NETS ACROSS A PARTITION
# The top's global route ends with overflow, and it can leave a net across a partition on a layer that the
# partition blocks. The detailed router then reports a short with the partition. The repeater at the far end of
# such a net moves under the partition, at the driver's side, so that the net runs down beside it and along the
# spine.
if {![file isfile $::env(ECO_ROUTE_DRC)]} {
  utl::error FLW 993 "ECO: the route's violation report $::env(ECO_ROUTE_DRC) is missing."
}
set report [open $::env(ECO_ROUTE_DRC)]
set crossing_nets {}
while {[gets $report line] >= 0} {
  if {[regexp {srcs:.*inst:(u_lookup[0-9]+)(\s|$)} $line -> partition] && [regexp {net:(\S+)} $line -> net_name]} {
    dict set crossing_nets $net_name $partition
  }
}
close $report
set halo [ord::microns_to_dbu $::env(TOP_LOOKUP_HALO)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {net_name partition} $crossing_nets {
  set net [$block findNet $net_name]
  set box [[$block findInst $partition] getBBox]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 994 "ECO: net $net_name across $partition has no driver cell."
  }
  set driver_x [lindex [$driver getLocation] 0]
  set x [expr {$driver_x < [$box xMin] ? [$box xMin] - $halo : min($driver_x, [$box xMax] + $halo)}]
  set y [expr {[$box yMin] - $halo - 2 * $row_height}]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set load_x [lindex [$load getLocation] 0]
    if {[$iterm isInputSignal] && ($load_x < [$box xMin]) != ($driver_x < [$box xMin])} {
      $load setLocation $x $y
      utl::info FLW 995 "ECO: net $net_name crossed $partition, [$load getName] moved under it."
    }
  }
}

# NETS LEFT WITH A VIOLATION
# The detailed route stage's antenna repair routes its nets globally again without the table edge settings, and
# a net across the final table went back to a drop in an edge row, shorted to the supply straps. Every signal
# net in the route's violation report is routed again here, globally and in detail.
set violation_nets {}
set report [open $::env(ECO_ROUTE_DRC)]
while {[gets $report line] >= 0} {
  foreach {- net_name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $net_name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 961 "ECO: net $net_name of the route's violation report is not in the database."
    }
    if {![$net isSpecial]} {
      dict set violation_nets [$net getName] 1
    }
  }
}
close $report
foreach net_name [dict keys $violation_nets] {
  set net [$block findNet $net_name]
  set iterm [lsearch -inline -not [lmap other [$net getITerms] {
    expr {[[$other getInst] isDoNotTouch] ? "" : $other}
  }] {}]
  if {$iterm ne "" && ![$net isDoNotTouch]} {
    $iterm disconnect
    $iterm connect $net
  }
}
utl::info FLW 962 "ECO: [dict size $violation_nets] nets of the route's violation report to route again."

foreach gate $start_antenna_gates {
  mend_antenna {*}$gate
}

# LEGALIZATION
# The cells of the start stay where they are. New cells, resized and moved ones find free sites.
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 0 2] eq
      [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend moved_cells $name
    continue
  }
  lassign [dict get $start_cells $name] master x y status
  $inst setPlacementStatus $status
  if {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]} {
    lappend moved_cells $name
  }
}
check_placement -verbose

# ROUTING
# A net whose pins changed, or that reaches a new or moved cell, loses its wires and is routed again.
set touched $violation_nets
foreach name $moved_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net])} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 991 "ECO: [llength $moved_cells] new or changed cells, [dict size $touched] nets to route again."

global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rule again. Those gates are mended in the same way, a buffer among them that is
# over the rule is also resized, and only their nets are routed once more. The router's own repair_antennas took 12
# minutes a round on the top and left more nets over the rule than it began with (7 to 11). A round can break the rule
# on a net that it routes (place4037/A at 215.1 after the first), so rounds go on while a gate is over the rule, three
# at most, and the later ones mend only such gates.
check_antennas -verbose -report_file $::env(REPORTS_DIR)/eco_route_antennas.log
set route_antenna_gates [antenna_gates $::env(REPORTS_DIR)/eco_route_antennas.log 1]
set antenna_round 1
while {[llength $route_antenna_gates] && $antenna_round <= 3} {
  global_route -start_incremental
  set first_diode [llength $::eco_diodes]
  set mended_nets [lsort -unique [lmap gate $route_antenna_gates { mend_antenna {*}$gate }]]
  set new_cells [concat [lrange $::eco_diodes $first_diode end] $::eco_resized]
  foreach name $::eco_resized {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend mended_nets [[$iterm getNet] getName]
      }
    }
  }
  set mended_nets [lsort -unique $mended_nets]
  set statuses {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $new_cells} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
  foreach name $mended_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args

  incr antenna_round
  check_antennas -verbose -report_file $::env(REPORTS_DIR)/eco_route_antennas_$antenna_round.log
  set route_antenna_gates [lsearch -all -inline -index 2 \
    [antenna_gates $::env(REPORTS_DIR)/eco_route_antennas_$antenna_round.log 1] 1]
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
