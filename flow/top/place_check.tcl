source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(TOP_REPORT) w]
set failures {}
proc note {line} {
  upvar report report
  puts $line
  puts $report $line
}

# CELLS AND UTILIZATION
# Utilization is cell area over the row area, which is the core less the macros and their halos.
source flow/common/scan_procs.tcl
lassign [spare_flops] spares spare_faults
set cells 0
set cell_area 0.0
set flops 0
set scan_flops 0
set clock_gates 0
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
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[string match sg13g2_df* [$master getName]] && $inst ni $spares} {
    incr flops
  } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
    incr clock_gates
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
note [format "cells %d, cell area %.0f um2, row area %.0f um2, utilization %.1f%%" \
  $cells $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
note "scan flops $scan_flops, plain flops $flops, clock gates $clock_gates, spare flops [llength $spares]"
if {$macros != 6} {
  lappend failures "$macros macros instead of 6"
}
if {$flops != 0 || $scan_flops == 0} {
  lappend failures "$flops flops without scan"
}
foreach fault $spare_faults {
  note $fault
  lappend failures $fault
}

# PLACEMENT
set illegal [check_placement]
if {$illegal eq ""} {
  set illegal 0
}
note "placement violations $illegal"
if {$illegal != 0} {
  lappend failures "$illegal placement violations"
}
# The outer bus stages must stay in the strips at the die edges, beside the partitions.
set core [$block getCoreArea]
set lookup_bottom [[[$block findInst u_lookup0] getBBox] yMin]
set strip [expr {80 * $dbu}]
set strays 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_bus_west.* $name] && ![string match u_bus_east.* $name]} continue
  set box [$inst getBBox]
  set west [string match u_bus_west.* $name]
  if {[$box yMin] < $lookup_bottom ||
      ($west && [$box xMax] > [$core xMin] + $strip) || (!$west && [$box xMin] < [$core xMax] - $strip)} {
    incr strays
  }
}
note "bus stage cells outside their strips $strays"
if {$strays != 0} {
  lappend failures "$strays bus stage cells outside their strips"
}
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "FIRM"} {
    incr unplaced
  }
}
note "ports not placed by the floorplan $unplaced"
if {$unplaced != 0} {
  lappend failures "$unplaced ports not placed by the floorplan"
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
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || !$connected} {
    note "the $net grid has unconnected shapes"
    lappend failures "the $net grid has unconnected shapes"
  }
}

# TOP GRID OVER THE PARTITIONS
# The top's TopMetal1 straps must stop at the partitions, whose own TopMetal1 straps are their supply pins.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcl_lookup"} {
    lappend partitions [$inst getBBox]
  }
}
set crossing_straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      foreach partition $partitions {
        if {[$box xMax] > [$partition xMin] && [$box xMin] < [$partition xMax] &&
            [$box yMax] > [$partition yMin] && [$box yMin] < [$partition yMax]} {
          incr crossing_straps
        }
      }
    }
  }
}
note "top TopMetal1 straps over a partition $crossing_straps"
if {$crossing_straps != 0} {
  lappend failures "$crossing_straps top TopMetal1 straps over a partition"
}

# TOPMETAL2 SPACING
# Lines wider than 5 um need 5 um to a neighbour that runs beside them for more than 50 um.
set wide {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      lappend wide [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set close_pairs 0
set limit_width [expr {5 * $dbu}]
set limit_run [expr {50 * $dbu}]
for {set first 0} {$first < [llength $wide]} {incr first} {
  lassign [lindex $wide $first] ax1 ay1 ax2 ay2
  for {set second [expr {$first + 1}]} {$second < [llength $wide]} {incr second} {
    lassign [lindex $wide $second] bx1 by1 bx2 by2
    if {min($ax2 - $ax1, $ay2 - $ay1) <= $limit_width && min($bx2 - $bx1, $by2 - $by1) <= $limit_width} continue
    set run_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set run_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
    set gap_x [expr {max($ax1, $bx1) - min($ax2, $bx2)}]
    set gap_y [expr {max($ay1, $by1) - min($ay2, $by2)}]
    if {($run_x > $limit_run && $gap_y > 0 && $gap_y < $limit_width) ||
        ($run_y > $limit_run && $gap_x > 0 && $gap_x < $limit_width)} {
      incr close_pairs
    }
  }
}
note "TopMetal2 supply lines [llength $wide], wide pairs closer than 5 um $close_pairs"
if {$close_pairs != 0 || ![llength $wide]} {
  lappend failures "$close_pairs TopMetal2 pairs closer than 5 um"
}

# SCAN
set unchained 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} continue
  if {[$scan_data getNet] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} {
    incr unchained
  }
}
note "scan flops not stitched $unchained"
if {$unchained != 0} {
  lappend failures "$unchained scan flops not stitched"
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
# Setup at the slow corner with the placement's parasitic estimate, scan and clock gates in. The stage may miss
# by 5% of the core period.
estimate_parasitics -placement
set allowed [expr {-0.05 * [get_property [get_clocks clk] period]}]
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set worst 0.0
set total 0.0
set top_worst 0.0
set top_total 0.0
foreach end $ends {
  set slack [get_property $end slack]
  set worst [expr {min($worst, $slack)}]
  set total [expr {$total + $slack}]
  if {![string match u_lookup?/* [get_full_name [get_property $end endpoint]]]} {
    set top_worst [expr {min($top_worst, $slack)}]
    set top_total [expr {$top_total + $slack}]
  }
}
set worst_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
note [format "setup at slow: worst slack %.3f ns, WNS %.3f ns, TNS %.3f ns, %d failing endpoints (allowed WNS %.3f)" \
  $worst_slack $worst $total [llength $ends] $allowed]
note [format "setup at slow, endpoints outside the partitions: WNS %.3f ns, TNS %.3f ns" $top_worst $top_total]
if {$worst < $allowed} {
  lappend failures [format "setup WNS %.3f ns below %.3f ns" $worst $allowed]
}
sta::redirect_string_begin
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3
set paths [sta::redirect_string_end]
puts $report $paths

# GLOBAL ROUTE
# The router writes its congestion report only where a gcell overflows. Overflow is counted over the die and over
# the shared tables with 100 um around them, where the resolve channel meets the header columns.
set congestion [file rootname $::env(TOP_REPORT)]_congestion.rpt
file delete $congestion
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $congestion

set stack_lx Inf
set stack_ly Inf
set stack_ux -Inf
set stack_uy -Inf
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set stack_lx [expr {min($stack_lx, [$box xMin] / double($dbu) - 100.0)}]
  set stack_ly [expr {min($stack_ly, [$box yMin] / double($dbu) - 100.0)}]
  set stack_ux [expr {max($stack_ux, [$box xMax] / double($dbu) + 100.0)}]
  set stack_uy [expr {max($stack_uy, [$box yMax] / double($dbu) + 100.0)}]
}

set total_overflow 0
set stack_overflow 0
if {[file exists $congestion]} {
  set file [open $congestion]
  set overflow 0
  while {[gets $file line] >= 0} {
    regexp {overflow:(\d+)} $line -> overflow
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      incr total_overflow $overflow
      if {$x2 > $stack_lx && $x1 < $stack_ux && $y2 > $stack_ly && $y1 < $stack_uy} {
        incr stack_overflow $overflow
      }
    }
  }
  close $file
}
note [format "global route overflow %d, at the shared tables %d (x %.0f to %.0f, y %.0f to %.0f)" \
  $total_overflow $stack_overflow $stack_lx $stack_ux $stack_ly $stack_uy]
if {$stack_overflow != 0} {
  lappend failures "global route overflow at the shared tables"
}

# VERDICT
foreach failure $failures {
  note "FAIL $failure"
}
close $report
if {[llength $failures]} {
  exit 1
}
