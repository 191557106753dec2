source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(LOOKUP_REPORT) w]
set failures {}
proc note {line} {
  upvar report report
  puts $line
  puts $report $line
}

# CELLS AND UTILIZATION
# Utilization is cell area over the row area, which is the core less the macros and their halos.
set cells 0
set cell_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    if {![$inst isFixed]} {
      lappend failures "macro [$inst getName] is not fixed"
    }
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
note [format "cells %d, cell area %.0f um2, row area %.0f um2, utilization %.1f%%" $cells $cell_area $row_area $utilization]
if {$macros != 3} {
  lappend failures "$macros macros instead of 3"
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  note "placement: $message"
  lappend failures "illegal placement"
} else {
  note "placement legal"
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
note "unconnected supply pins $open_supplies"
if {$open_supplies != 0} {
  lappend failures "$open_supplies unconnected supply pins"
}

# SCAN
set unchained 0
set scan_flops 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} continue
  incr scan_flops
  if {[$scan_data getNet] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} {
    incr unchained
  }
}
note "scan flops $scan_flops, not stitched $unchained"
if {$unchained != 0 || $scan_flops == 0} {
  lappend failures "$unchained of $scan_flops scan flops not stitched"
}
source flow/common/scan_procs.tcl
lassign [spare_flops] spares spare_faults
note "spare flops [llength $spares], not tied [llength $spare_faults]"
foreach fault $spare_faults {
  note $fault
  lappend failures $fault
}

# CONSTRAINTS
sta::redirect_string_begin
check_setup -unconstrained_endpoints -generated_clocks -loops -no_input_delay -no_output_delay
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
  note $unconstrained
  lappend failures "check_setup is not clean"
}

# TIMING
# Setup at the slow corner with the placement's parasitic estimate. The stage may miss by 5% of the period.
estimate_parasitics -placement
set period [get_property [get_clocks clk] period]
set allowed [expr {-0.05 * $period}]
set worst [get_property [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0] slack]
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set total 0.0
foreach end $ends {
  set total [expr {$total + [get_property $end slack]}]
}
note [format "setup at slow: WNS %.3f ns, TNS %.3f ns, %d failing endpoints (allowed WNS %.3f)" $worst $total [llength $ends] $allowed]
if {$worst < $allowed} {
  lappend failures [format "setup WNS %.3f ns below %.3f ns" $worst $allowed]
}

# PORT GROUPS
# The partition's side of each port budget is the worst slack from or to the group's ports.
set groups {
  header_in {-from {hdr_valid hdr_first hdr_last hdr_data[*] hdr_tenant[*] hdr_l3_offset[*] hdr_l4_offset[*] hdr_tag[*]}}
  header_out {-to hdr_ready}
  control_in {-from {frame_start bank_sel[*] wr_valid wr_macro[*] wr_addr[*] wr_data[*]}}
  result_out {-to {lk_valid lk_id_a[*] lk_id_b[*] lk_tenant[*] lk_bank lk_tag[*] lk_error}}
  bus_in {-from {pbw_in_data[*] pbw_in_ctrl[*]}}
  bus_out {-to {pbw_out_data[*] pbw_out_ctrl[*]}}
  test_in {-from {scan_en test_mode}}
  chain_in {-from {scan_in[*]}}
  chain_out {-to {scan_out[*]}}
  reset_in {-from rst_n}
}
foreach {group selection} $groups {
  lassign $selection direction ports
  set path [find_timing_paths -path_delay max -scenes slow -sort_by_slack $direction [get_ports $ports]]
  if {![llength $path]} {
    lappend failures "no timed path for $group"
    continue
  }
  set path [lindex $path 0]
  note [format "port group %-10s worst slack %7.3f ns, %s to %s" $group [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

sta::redirect_string_begin
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance} -digits 3
set paths [sta::redirect_string_end]
puts $report $paths

# GLOBAL ROUTE
source $::env(PRE_GLOBAL_ROUTE_TCL)
set congestion [file rootname $::env(LOOKUP_REPORT)]_congestion.rpt
file delete $congestion
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $congestion
set overflow [expr {[file exists $congestion] && [file size $congestion] > 0}]
note "global route overflow [expr {$overflow ? "see $congestion" : "none"}]"
if {$overflow} {
  lappend failures "global route overflow"
}

# PICTURE
set congestion_image [file rootname $::env(LOOKUP_IMAGE)]_congestion.png
file delete $::env(LOOKUP_IMAGE) $congestion_image
set picture [join [list \
  "gui::fit" \
  "gui::set_display_controls {Nets/*} visible false" \
  "gui::set_display_controls {Shape Types/Routing/*} visible false" \
  "gui::set_display_controls {Misc/Instances/*} visible false" \
  "gui::set_display_controls {Layers/*} visible false" \
  "select -name u_bus_stage* -type Inst -highlight 0" \
  "select -name u_key_builder* -type Inst -highlight 1" \
  "select -name u_lookup_engine* -type Inst -highlight 2" \
  "save_image -resolution 2.0 $::env(LOOKUP_IMAGE)" \
  "gui::clear_highlights -1" \
  "gui::set_display_controls {Heat Maps/Routing Congestion} visible true" \
  "save_image -resolution 2.0 $congestion_image"] "\n"]
gui::show $picture false
foreach image [list $::env(LOOKUP_IMAGE) $congestion_image] {
  if {![file exists $image]} {
    lappend failures "no picture $image written"
  }
}

# VERDICT
foreach failure $failures {
  note "FAIL $failure"
}
close $report
if {[llength $failures]} {
  exit 1
}
