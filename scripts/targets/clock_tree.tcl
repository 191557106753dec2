# BARS
# Register skew: the half nanosecond allowed at port registers beside macros.
set skew_bar [expr {[info exists ::env(SKEW_BAR_NS)] ? $::env(SKEW_BAR_NS) : 0.5}]
# Partition insertion delay: the figure that the top's tree is balanced against.
set partition_insertion_bar [expr {[info exists ::env(PARTITION_INSERTION_BAR_NS)] ? $::env(PARTITION_INSERTION_BAR_NS) : 2.5}]
# Top insertion delay: the top's tree allows for the partition's own figure above at each partition clock pin.
set top_insertion_bar [expr {[info exists ::env(TOP_INSERTION_BAR_NS)] ? $::env(TOP_INSERTION_BAR_NS) : 6.0}]

set level $::env(LEVEL)
set corner $::env(CORNER)
if {$level eq "lookup"} {
  set insertion_bar $partition_insertion_bar
  set expected_clocks {clk}
} elseif {$level eq "top"} {
  set insertion_bar $top_insertion_bar
  set expected_clocks {clk pclk}
} else {
  error "LEVEL must be lookup or top, not $level"
}
set results {}

proc item {name passed figure bar} {
  global results
  lappend results [list $name $passed $figure $bar]
}

set sdc_file $::env(SDC)
source [file join [file dirname [info script]] load_design.tcl]

# ARRIVALS
# The late rising arrival at each register clock pin, grouped by clock. Macros are left out, and all_registers
# returns no clock gate. report_clock_skew adds the clock gates' enable checks and both derates, so it
# over-reads the tree's own skew.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set master [[ord::get_db] findMaster [get_name [[$pin instance] cell]]]
  if {$master ne "NULL" && [$master isBlock]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
foreach clock $expected_clocks {
  if {![dict exists $arrivals $clock]} {
    item ${level}_${clock}_insertion_$corner 0 "no register clock pin has a propagated $clock" -
  }
}

proc spread {rows} {
  set times [lmap row $rows {lindex $row 1}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
  return [list $low $mean $high]
}

foreach clock [lsort [dict keys $arrivals]] {
  set rows [dict get $arrivals $clock]
  lassign [spread $rows] low mean high
  set skew [expr {$high - $low}]
  set prefix ${level}_${clock}
  item ${prefix}_insertion_$corner [expr {$high <= $insertion_bar}] \
    [format "%.3f ns max (min %.3f, mean %.3f, %d registers, %s)" $high $low $mean [llength $rows] $parasitics_note] \
    [format "at most %.2f ns" $insertion_bar]
  item ${prefix}_skew_$corner [expr {$skew <= $skew_bar}] [format "%.3f ns" $skew] [format "at most %.2f ns" $skew_bar]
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
