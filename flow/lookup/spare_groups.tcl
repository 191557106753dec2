set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# OUTLINE FIGURES
# The same figures as in floorplan.tcl, taken from the placed macros.
proc box_microns {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
}
lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box_microns [[$block findInst u_sram_a.u_macro] getBBox]] a_left a_bottom column_left a_top
lassign [box_microns [[$block findInst u_sram_b.u_macro] getBBox]] b_left b_bottom b_right b_top
lassign [box_microns [[$block findInst u_sram_c.u_macro] getBBox]] c_left c_bottom c_right channel_bottom
set channel_top $a_bottom
set keepout_edge [expr {$b_left - 20.0}]

set header_x {}
foreach bterm [$block getBTerms] {
  if {[string match hdr_* [$bterm getName]]} {
    set pin_box [$bterm getBBox]
    lappend header_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  }
}
set header_left [tcl::mathfunc::min {*}$header_x]
set header_right [tcl::mathfunc::max {*}$header_x]

# REGIONS
# Name, box in um, groups across and up, and mix. The header region is the strip of rows above the header pins,
# where their port buffers sit. The column north of the neck is only 67 um wide outside B's pin-edge keep-out
# and takes small groups.
set spare_regions [list \
  [list under_b [list $column_left $core_bottom $core_right [expr {$b_bottom - 20.0}]] 3 2 full] \
  [list header [list $header_left $core_bottom $header_right [expr {$core_bottom + 30.0}]] 2 1 full] \
  [list channel [list $core_left $channel_bottom $column_left $channel_top] 4 1 full] \
  [list column [list $column_left $channel_top $keepout_edge $core_top] 1 2 small]]
set spare_keepouts {}
set spare_report $::env(WORK_HOME)/spare_cells.txt

source flow/common/spare_cells.tcl
