set block [ord::get_db_block]

# BUS PORT BUFFERS
# The bus pins sit on the west and east edges over A and B, where no cell can stand. Left to the placer, their
# port buffers land in the middle channel and pull the bus across the macros where no vertical layer is free.
# Each bus port gets its buffer here instead, fixed at the bus column's edge level with its pin. The net between
# pin and buffer is left untouched, so that neither the port buffering nor repair puts a cell over a macro.
set buffer_cell sg13g2_buf_2
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set sram_a [$block findInst u_sram_a.u_macro]
set sram_b [$block findInst u_sram_b.u_macro]

# The column is where the rows between A and B start and end, inside the macros' halos.
set column_west Inf
set column_east -Inf
set column_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [[$sram_a getBBox] xMax] && [$box xMax] <= [[$sram_b getBBox] xMin]} {
    set column_west [expr {min($column_west, [$box xMin])}]
    set column_east [expr {max($column_east, [$box xMax])}]
    dict set column_rows [$box yMin] [$row getOrient]
  }
}
if {![dict size $column_rows]} {
  utl::error FLW 942 "Bus port buffers: no rows between A and B."
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [[$block getCoreArea] yMin]

# Each row takes its cells side by side, outwards from the column's edge.
set used [dict create]
proc place_fixed {inst side y} {
  upvar used used column_west column_west column_east column_east column_rows column_rows
  upvar row_height row_height row_origin row_origin
  set row [expr {$row_origin + (($y - $row_origin) / $row_height) * $row_height}]
  set offset [expr {[dict exists $used $side,$row] ? [dict get $used $side,$row] : 0}]
  set width [[$inst getMaster] getWidth]
  dict set used $side,$row [expr {$offset + $width}]
  if {$side eq "west"} {
    set x [expr {$column_west + $offset}]
  } else {
    set x [expr {$column_east - $offset - $width}]
  }
  $inst setOrient [dict get $column_rows $row]
  $inst setLocation $x $row
  $inst setPlacementStatus FIRM
}

set count 0
set kept {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match pbw_* $name]} continue
  set net [$bterm getNet]
  set y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
  set buffer [insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name [string map {[ _ ] {}} $name]_buffer]
  set inst [$block findInst [get_full_name $buffer]]
  # An input pin carries about 785 um of Metal5 into the buffer's gate, so it gets an antenna diode beside the
  # buffer. Antenna repair would add one later but cannot, since the net is held.
  if {[$bterm getIoType] eq "INPUT"} {
    place_fixed $inst west $y
    set diode [odb::dbInst_create $block $diode_master [string map {[ _ ] {}} $name]_diode]
    [$diode findITerm A] connect [$bterm getNet]
    place_fixed $diode west $y
  } else {
    place_fixed $inst east $y
  }

  # The port keeps the net on its side only for an output. For an input the old net moves to the loads, so the
  # net is looked up again. Held on the wrong side, it kept hold repair off the path into the bus flop.
  lappend kept [get_nets [[$bterm getNet] getName]]
  incr count
}

global_connect
set_dont_touch $kept
utl::info FLW 941 "Bus port buffers: $count fixed beside the bus column."
