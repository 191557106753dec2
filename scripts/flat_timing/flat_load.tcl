set checks {}
proc check {key passed text} {
  global checks
  lappend checks [list $key $passed $text]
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
# With flat_views set to the partition's late and early Liberty views, the instances are those views and the
# partition's netlist and extraction are not read.
if {![info exists flat_views]} {
  set flat_views {}
}
if {![llength $flat_views]} {
  set lookup_netlist [input_file FLAT_LOOKUP_NETLIST]
  set lookup_spef [input_file FLAT_LOOKUP_SPEF]
}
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
if {[llength $flat_views]} {
  lassign $flat_views late_view early_view
  foreach view $flat_views {
    if {![file isfile $view]} {
      error "missing view $view"
    }
  }
  read_liberty $late_view
  read_liberty -min $early_view
}

# NETLISTS
# The partition comes from its routed netlist, so its Liberty view is never read, unless flat_views names them.
set link_messages [captured {
  if {![llength $flat_views]} {
    read_verilog $lookup_netlist
  }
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
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "pcl_lookup"
      || [get_property $cell is_hierarchical] != ![llength $flat_views]} {
    check ${inst}_netlist 0 "$inst is not linked to the partition [expr {[llength $flat_views] ? "view" : "netlist"}]"
    continue
  }
  set pins [get_pins $inst/*]
  set open {}
  foreach pin $pins {
    # The views name the supplies as plain inputs, which the top's netlist leaves out.
    if {[llength $flat_views] && [$pin port_name] in {VDD VSS}} continue
    if {[$pin net] eq "NULL"} {
      lappend open [$pin port_name]
    }
  }
  check ${inst}_netlist [expr {[llength $open] == 0}] \
    "$inst is the partition [expr {[llength $flat_views] ? "view" : "netlist"}], [llength $pins] pins,\
    unconnected: [expr {[llength $open] ? $open : "none"}]"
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
if {![llength $flat_views]} {
  foreach inst $instances {
    incr diodes [add_diodes $lookup_spef $inst/]
  }
}

# PARASITICS
# The top goes first. Each partition SPEF is then joined to the top's nets at the instance pins. In the other
# order the top's nets would replace the partition's part of every net that crosses the boundary.
proc read_parasitics {} {
  global top_spef flat_views instances lookup_spef
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
  if {![llength $flat_views]} {
    foreach inst $instances {
      read_spef -path $inst $lookup_spef
    }
  }
}
set spef_messages [captured {
  read_parasitics
}]
set spef_warnings [warnings $spef_messages]
foreach warning [lrange $spef_warnings 0 19] {
  puts $warning
}
check parasitics [expr {[llength $spef_warnings] == 0}] \
  "read [expr {$top_spef ne "" ? "the top SPEF and " : ""}][expr {[llength $flat_views] ? "no partition SPEF" :\
  "the partition SPEF 4 times"}], $diodes antenna diodes added, [llength $spef_warnings] warnings"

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
# set before the SDC, so that the mean clock arrival is taken in this mode. In mode free both stay free.
if {$flat_mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}] ;# functional mode
}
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
# Without driving cells the ports switch ideally, as the top's own views were written.
if {!$flat_drive} {
  rename ::set_driving_cell ::flat_set_driving_cell
  proc ::set_driving_cell {args} {}
}
set sdc_messages [captured {
  read_sdc $top_sdc
}]
if {!$flat_drive} {
  rename ::set_driving_cell {}
  rename ::flat_set_driving_cell ::set_driving_cell
}
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
foreach warning [warnings $sdc_messages] {
  puts $warning
}
set references [lsort [array names ::clock_arrival::chosen]]
check sdc_reference [expr {[llength $references] && ![string match *,u_lookup* [join $references]]}] \
  "the top's port delays count from [join $references {, }]"
