set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir
set report [open $report_dir/flat_timing.txt w]
set instances {u_lookup0 u_lookup1 u_lookup2 u_lookup3}
set clock clk

set checks {}
proc check {key passed text} {
  global checks
  lappend checks [list $key $passed $text]
}

proc line {{text ""}} {
  global report
  puts $report $text
  puts $text
}

proc input_file {name {default ""}} {
  set path $default
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set path $::env($name)
  }
  if {$path eq "" || ![file isfile $path]} {
    error "$name: missing input file '$path'"
  }
  return $path
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# The tool's messages of a script, shown only if it fails
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts $text
    return -options $options $result
  }
  return $text
}

proc warnings {text} {
  return [regexp -all -inline -line {^Warning.*$} $text]
}

# INPUTS
set lookup_netlist [input_file FLAT_LOOKUP_NETLIST]
set lookup_spef [input_file FLAT_LOOKUP_SPEF]
set top_netlist [input_file FLAT_TOP_NETLIST]
set budget_file [input_file FLAT_BUDGETS flow/lookup/budgets.tcl]
set lookup_sdc flow/lookup/func.sdc
set top_sdc flow/top/func.sdc

# A run without the top's parasitics is allowed while the top is not routed. It never passes.
set top_spef ""
if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
  set top_spef [input_file FLAT_TOP_SPEF]
}
check top_spef [expr {$top_spef ne ""}] [expr {$top_spef eq "" ? "no top parasitics, the run is incomplete" : $top_spef}]

# LIBRARIES
# The kit's 1.32 V standard-cell library is characterized at -40 C. The SRAMs have a -55 C view.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set cell_view slow_1p08V_125C
    set sram_view slow_1p08V_125C
  }
  fast {
    set cell_view fast_1p32V_m40C
    set sram_view fast_1p32V_m55C
  }
  default {
    error "FLAT_CORNER must be slow or fast, not $corner"
  }
}
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib]
foreach words {512 1024 2048} {
  lappend libraries $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${words}x64_c2_bm_bist_$sram_view.lib
}
foreach library $libraries {
  if {![file isfile $library]} {
    error "missing library $library"
  }
  read_liberty $library
}

# NETLISTS
# The partition comes from its routed netlist, so its Liberty view is never read.
set link_messages [captured {
  read_verilog $lookup_netlist
  read_verilog $top_netlist
  link_design pcl_top
}]
set link_warnings [warnings $link_messages]
foreach warning $link_warnings {
  puts $warning
}
check link [expr {[llength $link_warnings] == 0}] "linked pcl_top with [llength $link_warnings] warnings"

# partition instances
foreach inst $instances {
  set cell [get_cells -quiet $inst]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "pcl_lookup" || ![get_property $cell is_hierarchical]} {
    check ${inst}_netlist 0 "$inst is not linked to the partition netlist"
    continue
  }
  set pins [get_pins $inst/*]
  set open {}
  foreach pin $pins {
    if {[$pin net] eq "NULL"} {
      lappend open [$pin port_name]
    }
  }
  check ${inst}_netlist [expr {[llength $open] == 0}] \
    "$inst is the partition netlist, [llength $pins] pins, unconnected: [expr {[llength $open] ? $open : "none"}]"
}

# ANTENNA DIODES
# The routed netlists leave out the antenna diodes, while the extraction keeps each diode pin as a node of its net.
# Such a node can sit between the driver and the loads, and the loads behind it would then lose their parasitics.
# Every diode named in a SPEF is therefore added to the netlist on its net before the SPEF is read.
proc spef_name {text} {
  return [string map {\\ {}} $text]
}

proc spef_diodes {spef} {
  set names {}
  set diodes {}
  set net ""
  set handle [open $spef]
  while {[gets $handle text] >= 0} {
    switch -glob -- $text {
      {\*D_NET *} { set net [lindex $text 1] }
      {\*I * \*D sg13g2_antennanp} { lappend diodes [lindex [split [lindex $text 1] :] 0] $net }
      {\*[0-9]* *} { if {$net eq ""} { dict set names [lindex $text 0] [lindex $text 1] } }
    }
  }
  close $handle
  set found {}
  foreach {inst net} $diodes {
    if {[dict exists $names $inst]} { set inst [dict get $names $inst] }
    if {[dict exists $names $net]} { set net [dict get $names $net] }
    lappend found [spef_name $inst] [spef_name $net]
  }
  return $found
}

set diode_cell [get_lib_cells */sg13g2_antennanp]
proc add_diodes {spef prefix} {
  global diode_cell
  set added 0
  foreach {inst net} [spef_diodes $spef] {
    if {[sta::find_instance $prefix$inst] ne "NULL"} continue
    set net_object [sta::find_net $prefix$net]
    if {$net_object eq "NULL"} {
      error "$spef: diode $inst is on net $net, which is not in the netlist"
    }
    make_instance $prefix$inst $diode_cell
    connect_pin [get_full_name $net_object] $prefix$inst/A
    incr added
  }
  return $added
}

# diodes of both levels
set diodes 0
if {$top_spef ne ""} {
  incr diodes [add_diodes $top_spef ""]
}
foreach inst $instances {
  incr diodes [add_diodes $lookup_spef $inst/]
}

# PARASITICS
# The top goes first. Each partition SPEF is then joined to the top's nets at the instance pins. In the other
# order the top's nets would replace the partition's part of every net that crosses the boundary.
set spef_messages [captured {
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
  foreach inst $instances {
    read_spef -path $inst $lookup_spef
  }
}]
set spef_warnings [warnings $spef_messages]
foreach warning [lrange $spef_warnings 0 19] {
  puts $warning
}
check parasitics [expr {[llength $spef_warnings] == 0}] \
  "read [expr {$top_spef ne "" ? "the top SPEF and " : ""}]the partition SPEF 4 times, $diodes antenna diodes added,\
  [llength $spef_warnings] warnings"

# Drivers without parasitics pass only if they drive nothing, as the tree builder's dummy loads do.
set annotation [captured {
  report_parasitic_annotation -report_unannotated
}]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation \
  -> unannotated_count unannotated_list partial_count partial_list]} {
  error "the parasitic annotation report could not be parsed:\n$annotation"
}
set loaded {}
foreach name [regexp -all -inline -line {^ \S+$} $unannotated_list] {
  set pin [sta::find_pin [string trim $name]]
  if {$pin eq "NULL"} {
    error "the annotation report names a driver $name that is not in the netlist"
  }
  set net [$pin net]
  if {$net eq "NULL"} continue
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [$other is_load] || [$other is_top_level_port] && [get_property $other direction] ne "input"} {
      incr loads
    }
  }
  $connected finish
  if {$loads} {
    lappend loaded [string trim $name]
  }
}
set examples [expr {[llength $loaded] ? " ([lrange $loaded 0 4])" : ""}]
check annotation [expr {[llength $loaded] == 0 && $partial_count == 0}] \
  "$unannotated_count drivers without parasitics, [llength $loaded] of them with loads$examples, $partial_count partly annotated"

# CONSTRAINTS
# The functional mode holds scan enable and test mode low, as flow/lookup/func.sdc does for sign-off. The case is
# set before the SDC, so that the mean clock arrival is taken in this mode.
set_case_analysis 0 [get_ports {scan_en test_mode}] ;# functional mode
set ::clock_tree_built 1

# In the top's own flow the partitions are macros and their registers are no sinks of its tree, so the SDC's mean
# arrival covers the top's registers alone. The register list is narrowed the same way while the SDC is read.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set pins {}
  foreach pin [::sta::all_registers_flat {*}$args] {
    if {![string match u_lookup* [sta::get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}
set sdc_messages [captured {
  read_sdc $top_sdc
}]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
foreach warning [warnings $sdc_messages] {
  puts $warning
}
set references [lsort [array names ::clock_arrival::chosen]]
check sdc_reference [expr {[llength $references] && ![string match *,u_lookup* [join $references]]}] \
  "the top's port delays count from [join $references {, }]"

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
