set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# OUTLINE FIGURES
# The same figures as in floorplan.tcl, taken from the placed macros, pins and blockages.
proc box_microns {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
}
proc span_microns {objects} {
  set boxes [lmap object $objects { box_microns [$object getBBox] }]
  return [list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
    [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]
}
lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
set lookup_halo $::env(TOP_LOOKUP_HALO)
set sram_halo $::env(TOP_SRAM_HALO)

set partitions {}
set tables {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "pcl_lookup"} {
    lappend partitions $inst
  } elseif {[string match RM_IHPSG13_* $master_name]} {
    lappend tables $inst
  }
}
if {[llength $partitions] != 4 || [llength $tables] != 2} {
  utl::error FLW 1105 "Spare groups: [llength $partitions] partitions and [llength $tables] tables found."
}
set partitions [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $partitions]
set lookup_y [lindex [span_microns $partitions] 1]
set spine_top [expr {$lookup_y - $lookup_halo}]
lassign [span_microns $tables] stack_left stack_bottom stack_right stack_top
set stack_left [expr {$stack_left - $sram_halo}]
set stack_right [expr {$stack_right + $sram_halo}]
lassign [lsort -real -index 1 [lmap table $tables { box_microns [$table getBBox] }]] action_box final_box
set channel_bottom [expr {[lindex $action_box 3] + $sram_halo}]
set channel_top [expr {[lindex $final_box 1] - $sram_halo}]

proc partition_pins {inst pattern} {
  return [lmap iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} { set iterm } else continue
  }]
}
set west_headers_right [lindex [span_microns [partition_pins [lindex $partitions 1] hdr_*]] 2]
set east_headers_left [lindex [span_microns [partition_pins [lindex $partitions 2] hdr_*]] 0]

# BUS STRIPS
# Each strip is the part of the die edge that the floorplan's strip blockage leaves open above the partitions'
# south edge. The bus band is the span of the write bus pins.
set strips {}
foreach blockage [$block getBlockages] {
  lassign [box_microns [$blockage getBBox]] x0 y0 x1 y1
  if {$y0 > $lookup_y && ($x0 <= $core_left || $x1 >= $core_right)} {
    lappend strips [list [expr {$x0 <= $core_left ? "west" : "east"}] $x0 $x1 $y0]
  }
}
if {[llength $strips] != 2} {
  utl::error FLW 1106 "Spare groups: [llength $strips] bus strip blockages found instead of 2."
}
set bus_pins [lmap bterm [$block getBTerms] { if {[string match pbw_* [$bterm getName]]} { set bterm } else continue }]
set band_bottom [lindex [span_microns $bus_pins] 1]
set band_top [lindex [span_microns $bus_pins] 3]

# REGIONS
# Name, box in um, groups across and up, and mix. A region without a grid is only checked for reach. The spine
# holds the port buffers and repeaters at each partition's pin row and takes small groups. The strips' groups sit
# just outside the bus band, one on either side, which keeps the middle of the band within reach.
set spare_regions {}
foreach inst $partitions {
  lassign [box_microns [$inst getBBox]] x0 - x1
  lappend spare_regions [list spine_[string range [$inst getName] end end] \
    [list $x0 [expr {$spine_top - 100.0}] $x1 $spine_top] 4 1 small]
}
lappend spare_regions \
  [list resolve [list $stack_left $channel_bottom $stack_right $channel_top] 3 1 full] \
  [list beside_west [list $west_headers_right $core_bottom $stack_left $stack_top] 1 2 full] \
  [list beside_east [list $stack_right $core_bottom [expr {$east_headers_left + 100.0}] $stack_top] 1 3 full]
set spare_keepouts {}
foreach strip $strips {
  lassign $strip side x0 x1 open_top
  lappend spare_regions \
    [list strip_$side [list $x0 $lookup_y $x1 $open_top] 0 0 full] \
    [list strip_${side}_south [list $x0 [expr {$band_bottom - 8.0}] $x1 $band_bottom] 1 1 full] \
    [list strip_${side}_north [list $x0 $band_top $x1 [expr {$band_top + 8.0}]] 1 1 full]
  lappend spare_keepouts [list $x0 $band_bottom $x1 $band_top]
}
set spare_report $::env(WORK_HOME)/spare_cells.txt

source flow/common/spare_cells.tcl
