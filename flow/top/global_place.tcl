# BUS STRIP CELLS
# The partitions' bus pins run 785 um into each partition, so global placement sees their centres far inside it,
# and it spread the outer bus stages over half the die. Each cell of a stage is moved back into its strip, level
# with the partition pin of its bit, before the chains are stitched and the cells legalized.
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip_width [ord::microns_to_dbu 80]

foreach {stage partition prefix strip_lx strip_ux} [list \
    u_bus_west u_lookup0 pbw_in [$core xMin] [expr {[$core xMin] + $strip_width}] \
    u_bus_east u_lookup3 pbw_out [expr {[$core xMax] - $strip_width}] [$core xMax]] {
  set lookup [$block findInst $partition]
  set pin_y {}
  foreach iterm [$lookup getITerms] {
    if {[regexp "^${prefix}_(data|ctrl)\\\[(\[0-9\]+)\\\]\$" [[$iterm getMTerm] getName] -> field bit]} {
      set box [$iterm getBBox]
      dict set pin_y $field,$bit [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![dict size $pin_y]} {
    utl::error FLW 998 "Bus strip cells: $partition has no $prefix pins."
  }
  set ys [dict values $pin_y]
  set band_centre [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

  set moved 0
  foreach inst [$block getInsts] {
    if {![string match $stage.* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    set name [string map {\\ {}} [$inst getName]]
    set y $band_centre
    if {[regexp {\.out_data\[([0-9]+)\]} $name -> bit]} {
      set y [dict get $pin_y data,$bit]
    } elseif {[regexp {\.ctrl_q\[([0-9]+)\]} $name -> bit]} {
      set y [dict get $pin_y ctrl,$bit]
    } elseif {[string match $stage.valid_q* $name]} {
      set y [dict get $pin_y ctrl,0]
    }
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x
    set x [expr {min(max($x, $strip_lx), $strip_ux - $width)}]
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 999 "Bus strip cells: $moved cells of $stage placed in their strip."
}

source [file join [file dirname [info script]] scan_stitch.tcl]
