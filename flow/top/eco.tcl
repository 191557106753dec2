source $::env(SCRIPTS_DIR)/load.tcl

# START DATABASE
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_START)
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# The modes are read as sign-off reads them, with the tree built and scan enable and test mode held.
set ::SIGNOFF_MODE 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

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

global_route -start_incremental

# FUNCTIONAL MODE
report_state "functional mode before repair"
repair_design -slew_margin 20 -cap_margin 20 -verbose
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
set touched {}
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

# Rerouted nets can break the antenna rule again. One round of repair is made, since further rounds took 12
# minutes each on the top and left more violations than the first.
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
