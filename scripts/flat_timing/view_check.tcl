set corner $::env(VIEW_CHECK_CORNER)
set step $::env(VIEW_CHECK_STEP)
set out $::env(VIEW_CHECK_OUT)
file mkdir $out
set instances {u_lookup0 u_lookup1 u_lookup2 u_lookup3}
set clock clk
source flow/views/late_model.tcl

# Each path search between clk and pclk would warn again that the clocks have no common period.
suppress_msg 1010

proc view_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    error "$name: missing view '[expr {[info exists ::env($name)] ? $::env($name) : ""}]'"
  }
  return $::env($name)
}

# ARCS OF A VIEW
# Every timing group of the view but the clock pin's insertion delays, which the timer does not use. Each arc
# gives one row a transition: clock-to-output arcs their delay, checks their constraint.
proc view_rows {file} {
  lassign [early_model::read_late $file] lines arcs
  set rows {}
  foreach arc $arcs {
    set type [dict get $arc type]
    if {$type in {min_clock_tree_path max_clock_tree_path}} continue
    switch $type {
      rising_edge - falling_edge { set names {rise cell_rise fall cell_fall} }
      setup_rising - hold_rising - recovery_rising - removal_rising { set names {rise rise_constraint fall fall_constraint} }
      default { error "$file: pin [dict get $arc pin] has an arc of type '$type' that the check does not know" }
    }
    foreach {transition name} $names {
      if {![dict exists $arc tables $name]} {
        error "$file: the $type arc of [dict get $arc pin] has no $name table"
      }
      set table [dict get $arc tables $name]
      if {![regexp {values\("([^"]*)"\)} [lindex $lines [dict get $table line]] -> text]} {
        error "$file: the $name table of [dict get $arc pin] could not be parsed"
      }
      set values [split $text ,]
      foreach value $values {
        if {![string is double -strict $value]} {
          error "$file: the $name table of [dict get $arc pin] holds '$value'"
        }
      }
      lappend rows [dict create pin [dict get $arc pin] related [dict get $arc related] type $type \
        transition $transition index [dict get $table index] values $values capacitance [dict get $arc capacitance]]
    }
  }
  if {![llength $rows]} {
    error "$file: no arc found"
  }
  return $rows
}

# Worst slack of the paths through a partition pin at one transition, or nothing where no constrained path runs
# through it. The paths are searched, since a pin's own slack property disagreed with its worst reported path
# (u_lookup0/lk_id_b[3] at the fast corner: 1.122 ns as a property, 1.053 ns on the path).
proc slack_through {inst port side transition} {
  set worst ""
  set pin [get_pins $inst/$port]
  foreach end [find_timing_paths -${transition}_through $pin -path_delay $side -group_path_count 1 \
      -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc pin_arrival {pin side transition} {
  set arrival [get_property $pin arrival_${side}_$transition]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# The timer takes setup and recovery checks from the maximum library and hold and removal checks from the
# minimum one, so each check is judged in the view that it comes from. Both views carry the same checks.
proc row_taken {type view} {
  switch $type {
    rising_edge - falling_edge { return 1 }
    setup_rising - recovery_rising { return [expr {$view eq "late"}] }
    hold_rising - removal_rising { return [expr {$view eq "early"}] }
  }
  return 0
}

# Checks that differ between the two views
proc check_differences {late_file early_file} {
  set late {}
  foreach row [view_rows $late_file] {
    if {[dict get $row type] ni {rising_edge falling_edge}} {
      dict set late [dict get $row pin],[dict get $row related],[dict get $row type],[dict get $row transition] \
        [dict get $row values]
    }
  }
  set differences {}
  set count 0
  foreach row [view_rows $early_file] {
    if {[dict get $row type] in {rising_edge falling_edge}} continue
    incr count
    set key [dict get $row pin],[dict get $row related],[dict get $row type],[dict get $row transition]
    if {![dict exists $late $key] || [dict get $late $key] ne [dict get $row values]} {
      lappend differences $key
    }
  }
  if {$count != [dict size $late]} {
    lappend differences "[dict size $late] checks in the late view, $count in the early one"
  }
  return $differences
}

# The kind of slack that bounds each figure and the side of the figure that the check bounds
proc row_side {type view} {
  switch -glob $type,$view {
    rising_edge,late - falling_edge,late { return max }
    rising_edge,early - falling_edge,early { return min }
    setup_rising,* - recovery_rising,* { return max }
    hold_rising,* - removal_rising,* { return min }
  }
}

proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.3f $value]}]
}

proc precise {value} {
  return [expr {$value eq "" ? "-" : [format %.6f $value]}]
}

# PARTITION VIEWS IN PLACE
# The top's netlist and extraction with the partition's late view as maximum and early view as minimum library.
# Each arc is then timed in its own instance's context: the load of the top's net, the slew of the top's clock
# driver and the top's derates. The slacks through every partition pin go to a file for the flat run.
if {$step eq "context"} {
  set late_view [view_file VIEW_CHECK_LOOKUP_LATE]
  set early_view [view_file VIEW_CHECK_LOOKUP_EARLY]
  set flat_views [list $late_view $early_view]
  set flat_mode free
  set flat_drive 1
  source [file join [file dirname [info script]] flat_load.tcl]
  foreach result $checks {
    lassign $result key passed text
    if {!$passed} {
      error "view-check context: $key failed: $text"
    }
  }
  sta::find_requireds

  set handle [open $out/context-$corner.txt w]
  puts $handle "# Slacks through the partition pins with its views in place, written by scripts/flat_timing/view_check.tcl"
  puts $handle "# instance view type pin transition slack figure"
  foreach view {late early} file [list $late_view $early_view] {
    foreach row [view_rows $file] {
      dict with row {
        if {![row_taken $type $view]} continue
        set side [row_side $type $view]
        foreach inst $instances {
          set slack [slack_through $inst $pin $side $transition]
          # An output's figure is the arc's delay in place, from the clock pin's arrival
          set delay ""
          if {$type in {rising_edge falling_edge}} {
            set launch [pin_arrival [get_pins $inst/$related] $side [expr {$type eq "rising_edge" ? "rise" : "fall"}]]
            set arrival [pin_arrival [get_pins $inst/$pin] $side $transition]
            if {$launch ne "" && $arrival ne ""} {
              set delay [expr {$arrival - $launch}]
            }
          }
          puts $handle [list $inst $view $type $pin $transition [precise $slack] [precise $delay]]
        }
      }
    }
  }
  close $handle
  puts "view-check context $corner: slacks written to $out/context-$corner.txt"
  exit 0
}

# REPORT
set report_name $out/view-check-$corner-$step.txt
set report [open $report_name w]
proc line {{text ""}} {
  global report
  puts $report $text
  puts $text
}
set failures 0
set missing 0

# The views carry their figures to 0.01 ps, so equal figures can differ by that much.
set tolerance 0.0001

# PARTITION VIEWS AGAINST FLAT
# The same slacks in the flat design. Paths through a partition pin differ between the two runs only inside the
# partition, so a view that is nowhere optimistic leaves every slack through its pins at most the flat one. The
# flat figure is the view's figure moved by the difference: a late delay must be at least the flat maximum, an
# early delay at most the flat minimum, and a setup or hold constraint at least the flat requirement.
if {$step eq "lookup"} {
  set late_view [view_file VIEW_CHECK_LOOKUP_LATE]
  set early_view [view_file VIEW_CHECK_LOOKUP_EARLY]
  set context_file [view_file VIEW_CHECK_CONTEXT]
  set flat_mode free
  set flat_drive 1
  source [file join [file dirname [info script]] flat_load.tcl]
  set differences [check_differences $late_view $early_view]
  check same_checks [expr {![llength $differences]}] \
    "the early view's checks equal the late view's[expr {[llength $differences] ? ", but [lrange $differences 0 4]" : ""}]"
  sta::find_requireds

  set context {}
  set handle [open $context_file]
  while {[gets $handle text] >= 0} {
    if {[string match #* $text]} continue
    if {[catch {lassign $text inst view type pin transition slack delay}] || [llength $text] != 7} {
      error "$context_file: unparsed line '$text'"
    }
    dict set context $inst,$view,$type,$pin,$transition [list $slack $delay]
  }
  close $handle

  line "View check of pcl_lookup at the $corner corner, views in place against flat timing, scan_en and test_mode free"
  line ""
  line "views        $late_view (late), $early_view (early)"
  line "in place     $context_file"
  line "flat         $top_netlist, $lookup_netlist, $top_spef, $lookup_spef"
  line ""
  line "Figures in ns, of the worst instance. An output's figure is its arc's delay in place from the clock pin."
  line "A check's figure is the view's constraint. The margin is the flat slack less the slack with the views,"
  line "taken through the pin, and a margin below -$tolerance is an optimistic view."
  line ""
  set header [format "%-22s %-5s %-13s %-4s %9s %9s %8s  %-10s %s" pin view arc edge view flat margin instance status]
  line $header
  line [string repeat - [string length $header]]
  foreach view {late early} file [list $late_view $early_view] {
    foreach row [view_rows $file] {
      dict with row {
        if {![row_taken $type $view]} continue
        set side [row_side $type $view]
        set worst ""
        set status PASS
        foreach inst $instances {
          set key $inst,$view,$type,$pin,$transition
          if {![dict exists $context $key]} {
            set status MISSING
            set worst [list "" "" $inst]
            break
          }
          lassign [dict get $context $key] view_slack delay
          set flat_slack [slack_through $inst $pin $side $transition]
          if {$view_slack eq "-" || $flat_slack eq ""} {
            set status NOPATH
            set worst [list "" "" $inst]
            break
          }
          set margin [expr {$flat_slack - $view_slack}]
          if {$worst eq "" || $margin < [lindex $worst 0]} {
            set worst [list $margin $delay $inst]
          }
        }
        lassign $worst margin delay inst
        if {$status ne "PASS"} {
          incr missing
          set shown ""
          set flat ""
        } else {
          set shown [expr {$type in {rising_edge falling_edge} ? $delay : [lindex $values 0]}]
          if {$shown eq "-"} {
            set status NOPATH
            incr missing
            set flat ""
          } else {
            # An early delay's flat figure lies above it by the margin, a late delay's and a check's below it.
            set early_delay [expr {$view eq "early" && $type in {rising_edge falling_edge}}]
            set flat [expr {$early_delay ? $shown + $margin : $shown - $margin}]
            if {$margin < -$tolerance} {
              set status FAIL
              incr failures
            }
          }
        }
        line [format "%-22s %-5s %-13s %-4s %9s %9s %8s  %-10s %s" $pin $view $type $transition [figure $shown] \
          [figure $flat] [figure $margin] $inst $status]
      }
    }
  }
}

# TOP VIEWS AGAINST FLAT
# The flat top set up as its views were written: the functional mode, no driving cells and no source latency.
# Each output is loaded to every point of its tables that a net can reach, which is the pin's own capacitance
# and more, and the arrivals from the clock edge are taken there. A check's flat requirement is taken at the
# input port from the required times of the paths that the clock captures.
if {$step eq "top"} {
  set late_view [view_file VIEW_CHECK_TOP_LATE]
  set early_view [view_file VIEW_CHECK_TOP_EARLY]
  set flat_mode func
  set flat_drive 0
  source [file join [file dirname [info script]] flat_load.tcl]
  set differences [check_differences $late_view $early_view]
  check same_checks [expr {![llength $differences]}] \
    "the early view's checks equal the late view's[expr {[llength $differences] ? ", but [lrange $differences 0 4]" : ""}]"
  set_clock_latency -source 0 [all_clocks]
  foreach port [all_inputs] {
    foreach transition {rise fall} {
      if {[get_property [sta::find_pin [get_full_name $port]] slew_max_$transition] > 1e-6} {
        error "input [get_full_name $port] has a slew with the driving cells left out"
      }
    }
  }

  set late_rows [view_rows $late_view]
  set early_rows [view_rows $early_view]
  # The late view gives a pin the larger capacitance over the transitions and the early view the smaller. Each
  # side is swept with its own view's figure, so that the flat net's load is the table's point less that figure.
  set outputs {}
  foreach view {late early} rows [list $late_rows $early_rows] {
    foreach row $rows {
      if {[dict get $row type] in {rising_edge falling_edge}} {
        dict set outputs $view [dict get $row pin] [list [dict get $row index] [dict get $row capacitance]]
      }
    }
  }
  set points [llength [lindex [dict values [dict get $outputs late]] 0 0]]

  # SWEEP
  # The extraction is read again after each step's loads, since a port load set after it replaces as much wire.
  set measured {}
  foreach view {late early} side {max min} rows [list $late_rows $early_rows] {
    for {set point 0} {$point < $points} {incr point} {
      dict for {port axis} [dict get $outputs $view] {
        lassign $axis index capacitance
        set_load -pin_load [expr {max(0.0, [lindex $index $point] - $capacitance)}] [get_ports $port]
      }
      read_parasitics
      sta::find_timing
      foreach row $rows {
        dict with row {
          if {$type ni {rising_edge falling_edge}} continue
          if {[lindex $index $point] < $capacitance} continue
          set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
          if {[dict exists $measured $pin,$related,$side,$point]} continue
          if {[catch {early_model::port_times $pin $related $edge $side} times]} {
            set times ""
          }
          dict set measured $pin,$related,$side,$point $times
        }
      }
    }
  }

  # required times at the inputs, with the constraints' own loads
  foreach port [all_outputs] {
    set_load -pin_load 0.010 $port
  }
  read_parasitics
  sta::find_requireds

  # A check's requirement is measured as the late view's generator measures it (late_model::requirement): the
  # data delay from the port to the register, the register's own check and the capture clock's arrival, without
  # the clock's uncertainty, with a set_max_delay or set_min_delay bound counted as the check that it replaces.
  # Here it runs on the flat design, the generator on the top with the partitions' views.

  line "View check of pcl_top at the $corner corner, views against flat timing in the functional mode"
  line ""
  line "views        $late_view (late), $early_view (early)"
  line "flat         $top_netlist, $lookup_netlist, $top_spef, $lookup_spef"
  line ""
  line "Figures in ns. An output row is the worst point of its tables that a net can reach, a check row the"
  line "view's constraint against the flat requirement at the port, without the clock's uncertainty. A margin"
  line "below -$tolerance is an optimistic view."
  line ""
  set header [format "%-22s %-5s %-13s %-4s %9s %9s %8s  %-6s %s" pin view arc edge view flat margin load status]
  line $header
  line [string repeat - [string length $header]]
  foreach view {late early} rows [list $late_rows $early_rows] {
    foreach row $rows {
      dict with row {
        if {![row_taken $type $view]} continue
        set status PASS
        set worst ""
        if {$type in {rising_edge falling_edge}} {
          set side [expr {$view eq "late" ? "max" : "min"}]
          set compared 0
          for {set point 0} {$point < $points} {incr point} {
            if {[lindex $index $point] < $capacitance} continue
            set key $pin,$related,$side,$point
            if {![dict exists $measured $key] || [dict get $measured $key] eq ""} {
              set status NOPATH
              break
            }
            set flat [lindex [dict get [dict get $measured $key] $transition] 0]
            set shown [lindex $values $point]
            set margin [expr {$view eq "late" ? $shown - $flat : $flat - $shown}]
            if {$worst eq "" || $margin < [lindex $worst 0]} {
              set worst [list $margin $shown $flat [lindex $index $point]]
            }
            incr compared
          }
          if {$status eq "PASS" && !$compared} {
            set status NOPOINT
          }
        } else {
          set side [row_side $type $view]
          set flat [late_model::requirement $pin $related $transition $side]
          if {$flat eq ""} {
            set status NOPATH
          } else {
            set shown [lindex $values 0]
            set worst [list [expr {$shown - $flat}] $shown $flat -]
          }
        }
        if {$status ne "PASS"} {
          incr missing
          line [format "%-22s %-5s %-13s %-4s %9s %9s %8s  %-6s %s" $pin $view $type $transition - - - - $status]
          continue
        }
        lassign $worst margin shown flat load
        if {$margin < -$tolerance} {
          set status FAIL
          incr failures
        }
        line [format "%-22s %-5s %-13s %-4s %9s %9s %8s  %-6s %s" $pin $view $type $transition [figure $shown] \
          [figure $flat] [figure $margin] $load $status]
      }
    }
  }
}

if {$step ni {lookup top}} {
  error "VIEW_CHECK_STEP must be context, lookup or top, not $step"
}

# VERDICT
line ""
foreach result $checks {
  lassign $result key passed text
  if {!$passed} {
    incr failures
  }
  line [format "%-5s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $key $text]
}
line ""
line "view-check $corner $step: [expr {$failures || $missing ? "FAIL" : "PASS"}], $failures optimistic or failed,\
  $missing without a path"
close $report
if {$failures || $missing} {
  exit 1
}
