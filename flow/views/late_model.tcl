source [file join [file dirname [info script]] early_model.tcl]

namespace eval late_model {
  # Input transitions of the check tables. The top's nets reach the partitions' inputs with up to 1.5 ns at the
  # slow corner; beyond the last point the timer extrapolates.
  variable transitions {0.0 0.1 0.25 0.5 1.0 1.6 2.5}
  variable template pcl_constrained_transition
  # The slowest clock transition at a clock pin for which the figures hold. The top's tree reaches the
  # partitions' clock pins with 0.07 ns at the slow corner.
  variable clock_transition 0.15
}

# LATE VIEW
# write_timing_model leaves out the session's derates, and takes every check at the input transition of the
# session, which is none once the constraints' driving cells are left out. On the top's nets, whose transitions
# at a partition input reach 1.1 ns at the slow corner, the partition's setup checks were then up to 0.99 ns
# short of flat timing. The late view keeps write_timing_model's pins and arcs and refills their figures from
# the session's own timing, derates and extraction included:
# - each clock-to-output arc's delay and slew from the maximum paths at every load point, with the clock at its
#   port at clock_transition, the slowest that the view allows;
# - each check as a table over the input's transition: setup and recovery from the maximum data paths against
#   the capture clock's earliest arrival with a sharp clock, hold and removal from the minimum data paths against
#   its latest arrival with the clock at that transition.

# A check's requirement at the input port: the data delay from the port to the register, the register's own
# check and the capture clock's arrival at it, without the clock's uncertainty, which the integrator adds itself.
# A bound set by set_max_delay or set_min_delay counts as the check it replaces.
proc late_model::requirement {port related transition side} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $related} {
        lappend clocks [get_name $clock]
      }
    }
  }
  set found ""
  foreach end [find_timing_paths -${transition}_from [get_ports $port] -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_check] && ![$end is_path_delay]} continue
    set clock [get_property $end endpoint_clock]
    if {$clock in {"" NULL} || [get_name $clock] ni $clocks} continue
    set start [get_property [lindex [get_property $end points] 0] arrival]
    set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
    set margin [sta::time_sta_ui [$end margin]]
    set latency [sta::time_sta_ui [$end target_clk_delay]]
    set value [expr {$side eq "max" ? $data + $margin - $latency : $latency + $margin - $data}]
    if {$found eq "" || $value > $found} {
      set found $value
    }
  }
  return $found
}

proc late_model::write_late {model_file late_file library_name spef} {
  variable transitions
  variable template
  variable clock_transition
  lassign [early_model::read_late $model_file] lines arcs
  set clock_ports [early_model::clock_ports]

  # OUTPUTS
  foreach port [all_outputs] {
    set_load -pin_load 0.0 $port
  }
  lassign [early_model::fill_capacitances $model_file $lines $arcs max] lines arcs
  set_input_transition $clock_transition [get_ports $clock_ports]
  lassign [early_model::fill_outputs $model_file $lines $arcs max $spef] lines changed count points lowest highest
  puts [format "late_model: %d clock-to-output arcs, %d tables, %d points each" $count $changed $points]
  puts [format "late_model: write_timing_model's delay less the measured one from %.3f ns (%s %s) to %.3f ns (%s %s)" \
    {*}$lowest {*}$highest]

  # CHECKS
  set checks {}
  foreach arc $arcs {
    set type [dict get $arc type]
    if {[dict get $arc direction] ne "input" || $type ni {setup_rising hold_rising recovery_rising removal_rising}} continue
    foreach name {rise_constraint fall_constraint} {
      if {![dict exists $arc tables $name]} {
        error "$model_file: the $type arc of pin [dict get $arc pin] has no $name table"
      }
      if {[dict get $arc tables $name template] ne "scalar"} {
        error "$model_file: the $name table of pin [dict get $arc pin] is no scalar, which this generator does not expect"
      }
    }
    lappend checks $arc
  }
  if {![llength $checks]} {
    error "$model_file: no check arc found"
  }
  set data_ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
      lappend data_ports $name
    }
  }

  # Each check is measured at the table's transitions and halfway between them. The timer interpolates linearly,
  # and a setup requirement grows ever more slowly with the transition, so the line between two points lies
  # below it (0.006 ns at 0.636 ns on wr_data[0] at the slow corner). Where the midpoint lies above the line,
  # both points are raised by half as much again as the gap.
  set points {}
  foreach low [lrange $transitions 0 end-1] high [lrange $transitions 1 end] {
    lappend points $low [expr {($low + $high) / 2.0}]
  }
  lappend points [lindex $transitions end]

  set measured {}
  foreach side {max min} clock [list 0.0 $clock_transition] {
    set_input_transition $clock [get_ports $clock_ports]
    foreach transition $points {
      set_input_transition $transition [get_ports $data_ports]
      sta::find_timing
      foreach arc $checks {
        set type [dict get $arc type]
        if {($side eq "max") != ($type in {setup_rising recovery_rising})} continue
        foreach edge {rise fall} {
          dict lappend measured [dict get $arc pin],[dict get $arc related],$type,$edge \
            [requirement [dict get $arc pin] [dict get $arc related] $edge $side]
        }
      }
    }
  }
  set_input_transition 0.0 [get_ports $data_ports]
  set_input_transition 0.0 [get_ports $clock_ports]
  sta::find_timing

  # A check that no path of the session bears at either edge is one that the constraints set aside (presetn's hold
  # against clk, whose paths are false for hold). Its timing group goes, and is listed.
  set dropped {}
  set largest_gap [list 0.0 none]
  set index [join [lmap value $transitions { format %.5f $value }] ", "]
  foreach arc $checks {
    set type [dict get $arc type]
    set name "[dict get $arc pin] $type from [dict get $arc related]"
    set found 0
    foreach edge {rise fall} {
      set values [dict get $measured [dict get $arc pin],[dict get $arc related],$type,$edge]
      set empty [llength [lsearch -all -exact $values ""]]
      if {$empty && $empty != [llength $values]} {
        error "$name, $edge: a path at some transitions but not at others"
      }
      incr found [expr {!$empty}]
    }
    if {$found == 1} {
      error "$name: a path at one edge but not at the other"
    }
    if {!$found} {
      lappend dropped $arc
      continue
    }
    foreach edge {rise fall} {
      set table [dict get $arc tables ${edge}_constraint]
      set values [dict get $measured [dict get $arc pin],[dict get $arc related],$type,$edge]
      set table_values {}
      foreach {value middle} $values {
        lappend table_values $value
      }
      set raise [lrepeat [llength $table_values] 0.0]
      for {set point 0} {$point < [llength $table_values] - 1} {incr point} {
        set gap [expr {[lindex $values [expr {2 * $point + 1}]] \
          - ([lindex $table_values $point] + [lindex $table_values $point+1]) / 2.0}]
        if {$gap > 0} {
          foreach side_point [list $point [expr {$point + 1}]] {
            lset raise $side_point [expr {max([lindex $raise $side_point], 1.5 * $gap)}]
          }
          if {$gap > [lindex $largest_gap 0]} {
            set largest_gap [list $gap "[dict get $arc pin] $type $edge"]
          }
        }
      }
      set values [lmap value $table_values extra $raise { expr {$value + $extra} }]
      set start [lindex $lines [dict get $table start]]
      if {![regsub {\(scalar\)} $start "($template)" start]} {
        error "$model_file: the $edge table of [dict get $arc pin] starts with '$start'"
      }
      lset lines [dict get $table start] $start
      set values_line [lindex $lines [dict get $table line]]
      regexp {^(\s*)} $values_line -> indent
      set text [join [lmap value $values { format %.5f $value }] ", "]
      lset lines [dict get $table line] "${indent}index_1(\"$index\");\n${indent}values(\"$text\");"
    }
  }

  foreach arc [lsort -decreasing -integer -index 1 [lmap arc $dropped { list $arc [dict get $arc first] }]] {
    lassign $arc arc first
    set lines [lreplace $lines $first [dict get $arc last]]
  }

  # The clock pins carry the slowest transition that the figures allow, so that the integrator's timer flags a
  # slower clock as a slew violation.
  foreach port $clock_ports {
    set pin_line [lsearch -exact $lines "    pin(\"$port\") \{"]
    if {$pin_line < 0 || ![regexp {^\s*direction : input;} [lindex $lines $pin_line+1]]} {
      error "$model_file: no input pin group for the clock port $port"
    }
    set lines [linsert $lines $pin_line+2 [format "      max_transition : %.5f;" $clock_transition]]
  }

  # LIBRARY
  set first_template [lsearch -regexp $lines {^\s*lu_table_template\(}]
  if {$first_template < 0} {
    error "$model_file: no table template"
  }
  set group [list "  lu_table_template($template) \{" "    variable_1 : constrained_pin_transition;" \
    "    index_1(\"$index\");" "  \}"]
  set lines [linsert $lines $first_template {*}$group]
  early_model::write_library $model_file $lines $library_name $late_file
  puts [format "late_model: largest gap between a table's line and its midpoint %.4f ns (%s)" {*}$largest_gap]
  puts [format "late_model: %d check arcs over %d input transitions, %d without a path dropped%s, written to %s" \
    [expr {[llength $checks] - [llength $dropped]}] [llength $transitions] [llength $dropped] \
    [expr {[llength $dropped] ? " ([join [lmap arc $dropped { format "%s %s from %s" [dict get $arc pin] \
      [dict get $arc type] [dict get $arc related] }] {, }])" : ""}] $late_file]
}
