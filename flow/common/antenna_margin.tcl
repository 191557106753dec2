# The router's antenna checker leaves out metal that the kit's deck counts, such as an SRAM's own pin metal
# (ANTENNAPARTIALMETALAREA in its LEF): an SRAM B data input at a cumulative ratio of 194.4 here read 204.6 on the
# layout. After the router's own repair, every gate above 90% of a cumulative limit gets a diode beside it, and
# the detailed router connects the new pins.
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/antenna_margin.log
check_antennas -verbose -report_file $report
if {![file exists $report]} {
  utl::error FLW 931 "Antenna margin: check_antennas wrote no report."
}

# GATES NEAR THE LIMIT
set margin 0.9
set gates {}
set net ""
set pin ""
set cumulative ""
set lines 0
set stream [open $report]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  incr lines
  if {[regexp {^Net: (.+)$} $line -> net]} {
  } elseif {[regexp {^Pin: +(\S+) \(\S+\)$} $line -> pin]} {
  } elseif {[regexp {^Cumulative area ratio: +([0-9.]+)$} $line -> cumulative]} {
  } elseif {[regexp {^Required ratio: +([0-9.]+) \(Cumulative area\)$} $line -> limit]} {
    if {$limit > 0 && $cumulative > $margin * $limit && $pin ni $gates} {
      lappend gates $pin
      utl::info FLW 932 "Antenna margin: $pin on $net at $cumulative of $limit."
    }
  }
}
close $stream
if {!$lines} {
  utl::error FLW 933 "Antenna margin: the report $report is empty."
}

# DIODES
# The global router follows the edits from here, so that it routes each diode's net again.
if {[llength $gates]} {
  global_route -start_incremental
}
set master [[ord::get_db] findMaster sg13g2_antennanp]
set added {}
foreach pin $gates {
  # The report escapes brackets as the database names do, so the name is tried as written first.
  set split [string last / $pin]
  set inst_name [string range $pin 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 934 "Antenna margin: no instance for $pin."
  }
  set iterm [$inst findITerm [string map {\\ {}} [string range $pin [expr {$split + 1}] end]]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 935 "Antenna margin: no net at $pin."
  }
  set box [$iterm getBBox]
  set diode [odb::dbInst_create $block $master margin_diode_[llength $added]]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  lappend added $diode
}
utl::info FLW 936 "Antenna margin: [llength $added] diodes added."

# LEGALIZATION AND ROUTING
# Only the new diodes may move, since every other cell is routed. Each diode's net loses its wire, so that both
# routers take it again with the new pin.
if {[llength $added]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach diode $added {
    set wire [[[$diode findITerm A] getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # The level's own steps before detailed routing run again on the new guides.
  if {[env_var_exists_and_non_empty PRE_DETAIL_ROUTE_TCL]} {
    source $::env(PRE_DETAIL_ROUTE_TCL)
  }
  detailed_route {*}$::all_args
}
