set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir
set report [open $report_dir/flat_timing.txt w]
set instances {u_lookup0 u_lookup1 u_lookup2 u_lookup3}
set clock clk

proc line {{text ""}} {
  global report
  puts $report $text
  puts $text
}

# The flat design in the functional mode, as sign-off times it
set flat_mode func
set flat_drive 1
source [file join [file dirname [info script]] flat_load.tcl]

# BUDGETS
# The partition's own period and uncertainties, as its SDC derives the bus and chain budgets from them.
set handle [open $lookup_sdc]
set lookup_constraints [read $handle]
close $handle
if {![regexp -line {^set period ([0-9.]+)} $lookup_constraints -> period]
    || ![regexp -line {^set setup_uncertainty ([0-9.]+)} $lookup_constraints -> setup_uncertainty]
    || ![regexp -line {^set_clock_uncertainty -hold ([0-9.]+)} $lookup_constraints -> hold_uncertainty]} {
  error "$lookup_sdc: period, setup or hold uncertainty not found"
}
set top_period [get_property [get_clocks $clock] period]
check period [expr {abs($top_period - $period) < 1e-6}] \
  "$clock is [format %g $top_period] ns at the top and $period ns in the partition"

source $budget_file
set bus_budget [link_budget $period $setup_uncertainty $neighbour_gap]

# group direction ports budget early, where the early budget is a figure or a variable of the budget file, and "-"
# for a port that the partition does not check for hold
set groups {
  header  in  {hdr_valid hdr_first hdr_last hdr_data hdr_tenant hdr_l3_offset hdr_l4_offset hdr_tag} header_budget     header_early
  header  out {hdr_ready}                                                                         header_out_budget 0.0
  control in  {frame_start bank_sel wr_valid wr_macro wr_addr wr_data}                            control_budget    0.0
  result  out {lk_valid lk_id_a lk_id_b lk_tenant lk_bank lk_tag lk_error}                        result_budget     result_early
  bus     in  {pbw_in_data pbw_in_ctrl}                                                           bus_budget        bus_early
  bus     out {pbw_out_data pbw_out_ctrl}                                                         bus_budget        0.0
  test    in  {scan_en test_mode}                                                                 test_budget       0.0
  scan    in  {scan_in}                                                                           scan_in_budget    0.0
  scan    out {scan_out}                                                                          scan_out_budget   0.0
  reset   in  {rst_n}                                                                             control_budget    -
}

# every port in one group
set grouped {}
foreach pin [get_pins [lindex $instances 0]/*] {
  set port [regsub {\[\d+\]$} [$pin port_name] {}]
  if {$port eq $clock} continue
  set matches 0
  foreach {group direction ports budget early_name} $groups {
    if {[lsearch -exact $ports $port] >= 0} {
      incr matches
    }
  }
  if {$matches != 1} {
    lappend grouped $port
  }
}
check port_groups [expr {[llength $grouped] == 0}] \
  "every partition port but $clock is in one budget group[expr {[llength $grouped] ? ", except [lsort -unique $grouped]" : ""}]"

# MEAN CLOCK ARRIVAL
# Each register's latency is midway between its early and late arrival, as at_mean_arrival takes it.
sta::worst_slack_cmd max
set sums {}
dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
  set owner top
  regexp {^(u_lookup\d+)/} [sta::get_full_name $pin] -> owner
  dict lappend sums $owner [lindex $corners 1]
}
set mean {}
set registers {}
foreach owner [list top {*}$instances] {
  if {![dict exists $sums $owner]} {
    error "no register of $owner is clocked by $clock"
  }
  set values [dict get $sums $owner]
  dict set mean $owner [ns [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  dict set registers $owner [llength $values]
}

# PIN TIMES
# The worst arrival and required time of the data launched by the clock, at one transition of a leaf pin. Paths
# that reach no check, such as those into an antenna diode, are left out.
proc pin_times {pin edge side} {
  global clock
  set arrival ""
  set required ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) [v^] (\S+)} [$path tag] -> launch next] || $launch ne $clock || $next eq "(clock"} {
        continue
      }
      set time [ns [$path arrival]]
      set need [ns [$path required]]
      if {abs($need) > 1e6} continue
      if {$side eq "max"} {
        if {$arrival eq "" || $time > $arrival} { set arrival $time }
        if {$required eq "" || $need < $required} { set required $need }
      } else {
        if {$arrival eq "" || $time < $arrival} { set arrival $time }
        if {$required eq "" || $need > $required} { set required $need }
      }
    }
    $paths finish
  }
  return [list $arrival $required]
}

# The leaf pins on the net of a partition pin, by side of the boundary and role.
proc boundary_pins {pin inst} {
  set found {outside,drivers {} outside,loads {} inside,drivers {} inside,loads {}}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_hierarchical]} continue
    set side [expr {[string match $inst/* [sta::get_full_name $other]] ? "inside" : "outside"}]
    if {[$other is_top_level_port]} {
      set role [expr {[get_property $other direction] eq "input" ? "drivers" : "loads"}]
    } else {
      set role [expr {[$other is_driver] ? "drivers" : "loads"}]
    }
    dict lappend found $side,$role $other
  }
  $connected finish
  return $found
}

# The external delays that the flat design uses at a partition pin, from the instance's mean arrival:
#   input, max   latest arrival at the partition cells that the pin drives
#   input, min   earliest arrival at the driver outside the partition
#   output, max  period - setup uncertainty - required time at the partition's driver
#   output, min  hold uncertainty - hold required time at the partition's driver
# The driver's required time counts only the loads outside the instance.
proc used_delays {pin inst direction} {
  global mean period setup_uncertainty hold_uncertainty
  set reference [dict get $mean $inst]
  set pins [boundary_pins $pin $inst]
  set late ""
  set early ""
  foreach edge {rise fall} {
    if {$direction eq "in"} {
      foreach load [dict get $pins inside,loads] {
        set time [lindex [pin_times $load $edge max] 0]
        if {$time ne "" && ($late eq "" || $time > $late)} { set late $time }
      }
      foreach driver [dict get $pins outside,drivers] {
        set time [lindex [pin_times $driver $edge min] 0]
        if {$time ne "" && ($early eq "" || $time < $early)} { set early $time }
      }
    } else {
      foreach driver [dict get $pins inside,drivers] {
        set driven_max [lindex [pin_times $driver $edge max] 0]
        set driven_min [lindex [pin_times $driver $edge min] 0]
        foreach load [dict get $pins outside,loads] {
          lassign [pin_times $load $edge max] arrival required
          if {$arrival ne "" && $driven_max ne ""} {
            set time [expr {$required - ($arrival - $driven_max)}]
            if {$late eq "" || $time < $late} { set late $time }
          }
          lassign [pin_times $load $edge min] arrival required
          if {$arrival ne "" && $driven_min ne ""} {
            set time [expr {$required - ($arrival - $driven_min)}]
            if {$early eq "" || $time > $early} { set early $time }
          }
        }
      }
    }
  }
  if {$direction eq "in"} {
    set used [expr {$late eq "" ? "" : $late - $reference}]
    set least [expr {$early eq "" ? "" : $early - $reference}]
  } else {
    set used [expr {$late eq "" ? "" : $period - $setup_uncertainty + $reference - $late}]
    set least [expr {$early eq "" ? "" : $hold_uncertainty + $reference - $early}]
  }
  return [list $used $least]
}

# slack through a list of pins
proc worst_slack_through {pins side} {
  set worst ""
  foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [ns [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# WORST SLACK
proc worst_path {side} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    error "no $side path in the design"
  }
  set path [$worst path]
  set start [[$path start_path] pin]
  return [list [ns [$worst slack]] [get_full_name $start] [get_full_name [$path pin]]]
}

lassign [worst_path max] setup_slack setup_start setup_end
lassign [worst_path min] hold_slack hold_start hold_end
check setup [expr {$setup_slack >= 0}] "worst setup slack [format %.3f $setup_slack] ns"
check hold [expr {$hold_slack >= 0}] "worst hold slack [format %.3f $hold_slack] ns"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pin} -digits 3 \
  > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pin} -digits 3 \
  > $report_dir/hold_paths.txt

# PARTITION PINS
proc group_pins {inst ports} {
  set pins {}
  foreach pin [get_pins $inst/*] {
    if {[lsearch -exact $ports [regsub {\[\d+\]$} [$pin port_name] {}]] >= 0} {
      lappend pins $pin
    }
  }
  return $pins
}

# worst pins of one group
proc group_delays {inst direction ports} {
  set used ""
  set used_pin -
  set least ""
  set least_pin -
  foreach pin [group_pins $inst $ports] {
    lassign [used_delays $pin $inst $direction] pin_used pin_least
    if {$pin_used ne "" && ($used eq "" || $pin_used > $used)} {
      set used $pin_used
      set used_pin [$pin port_name]
    }
    if {$pin_least ne "" && ($least eq "" || $pin_least < $least)} {
      set least $pin_least
      set least_pin [$pin port_name]
    }
  }
  return [list $used $used_pin $least $least_pin]
}

# A path search through partition pins leaves wrong required times on the pins it passed, so every mode takes
# its delays first and its slacks after them.
proc measure_groups {mode} {
  global instances groups rows
  sta::find_requireds
  foreach inst $instances {
    foreach {group direction ports budget_name early_name} $groups {
      if {($group eq "test") == ($mode eq "free")} {
        dict set rows $inst,$group,$direction [list $mode {*}[group_delays $inst $direction $ports]]
      }
    }
  }
  foreach inst $instances {
    foreach {group direction ports budget_name early_name} $groups {
      if {($group eq "test") == ($mode eq "free")} {
        set pins [group_pins $inst $ports]
        dict lappend rows $inst,$group,$direction [worst_slack_through $pins max] [worst_slack_through $pins min]
      }
    }
  }
}

set rows {}
measure_groups func

# TEST CONTROLS
# With scan_en and test_mode at 0 no path runs through them. Their rows are timed with both free, as the
# partition's flow times them against the same budget, and with the mean arrivals of the functional mode.
unset_case_analysis [get_ports {scan_en test_mode}]
measure_groups free

# REPORT
proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.3f $value]}]
}

line "Flat timing of pcl_top at the $corner corner ($cell_view cells, $sram_view SRAMs), functional mode"
line ""
line "netlists     $top_netlist"
line "             $lookup_netlist (u_lookup0 to u_lookup3)"
line "parasitics   [expr {$top_spef eq "" ? "none for the top" : $top_spef}]"
line "             $lookup_spef (read once per instance)"
line "constraints  $top_sdc, scan_en and test_mode at 0"
line "budgets      $budget_file"
line ""
line "Mean clock arrival at the registers on $clock, in ns"
line ""
line [format "%-10s %9s %7s %9s" owner registers mean "to top"]
foreach owner [list top {*}$instances] {
  line [format "%-10s %9d %7.3f %9.3f" $owner [dict get $registers $owner] [dict get $mean $owner] \
    [expr {[dict get $mean $owner] - [dict get $mean top]}]]
}
line ""
line [format "Worst setup slack %7.3f ns, %s to %s" $setup_slack $setup_start $setup_end]
line [format "Worst hold slack  %7.3f ns, %s to %s" $hold_slack $hold_start $hold_end]
line ""
line "Partition pins, in ns from the instance's mean arrival"
line ""
line "  used    input: latest arrival at the partition cells that the pin drives"
line "          output: period - setup uncertainty - required time at the partition's driver"
line "  early   input: earliest arrival at the driver outside the partition"
line "          output: hold uncertainty - hold required time at the partition's driver"
line "  The budget bounds the used delay from above and the early one from below, but for rst_n, which the"
line "  partition does not check for hold. In mode free, scan_en and test_mode are not held."
line ""
set header [format "%-10s %-8s %-4s %-4s %7s %7s %7s %7s %7s %8s %8s  %-6s %s" instance group dir mode budget used \
  margin least early setup hold status "worst pins (used, early)"]
line $header
line [string repeat - [string length $header]]
set bad_rows 0
set empty_rows 0
foreach inst $instances {
  foreach {group direction ports budget_name early_name} $groups {
    set budget [set $budget_name]
    lassign [dict get $rows $inst,$group,$direction] mode used used_pin least least_pin setup hold
    set early_checked [expr {$early_name ne "-"}]
    set early_budget [expr {!$early_checked ? "" : [string is double -strict $early_name] ? $early_name : [set $early_name]}]
    if {$used eq "" || $setup eq "" || $hold eq "" || ($early_checked && $least eq "")} {
      set status NOPATH
      incr empty_rows
    } elseif {$used > $budget || $setup < 0 || $hold < 0 || ($early_checked && $least < $early_budget)} {
      set status FAIL
      incr bad_rows
    } else {
      set status PASS
    }
    set margin [expr {$used eq "" ? "" : $budget - $used}]
    line [format "%-10s %-8s %-4s %-4s %7.3f %7s %7s %7s %7s %8s %8s  %-6s %s, %s" $inst $group $direction $mode $budget \
      [figure $used] [figure $margin] [figure $early_budget] [figure $least] [figure $setup] [figure $hold] $status \
      $used_pin $least_pin]
  }
}
check budgets [expr {$bad_rows == 0}] "$bad_rows of [dict size $rows] pin groups over budget or with negative slack"
check paths [expr {$empty_rows == 0}] "$empty_rows of [dict size $rows] pin groups without a timed path"

# VERDICT
line ""
set failed 0
foreach result $checks {
  lassign $result key passed text
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failed
  }
  line [format "%-5s %-18s %s" $verdict $key $text]
}
line ""
line "flat-timing $corner: [expr {$failed ? "FAIL" : "PASS"}], [llength $checks] checks, $failed failed"
close $report
if {$failed} {
  exit 1
}
