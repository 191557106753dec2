set block [ord::get_db_block]

# BUS PORT BUFFERS
# The bus pins sit on the west and east edges over A and B, where no cell can stand. Left to the placer, their
# port buffers land in the middle channel and pull the bus across the macros where no vertical layer is free.
# Each bus port gets its buffer here instead, fixed at the bus column's edge level with its pin. The net between
# pin and buffer is left untouched, so that neither the port buffering nor repair puts a cell over a macro.
set buffer_cell sg13g2_buf_2
set master [[ord::get_db] findMaster $buffer_cell]
set buffer_width [$master getWidth]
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

# Each row takes its buffers side by side, outwards from the column's edge.
set used [dict create]
proc place_fixed {inst side y} {
  upvar used used column_west column_west column_east column_east column_rows column_rows
  upvar buffer_width buffer_width row_height row_height row_origin row_origin
  set row [expr {$row_origin + (($y - $row_origin) / $row_height) * $row_height}]
  set slot [expr {[dict exists $used $side,$row] ? [dict get $used $side,$row] : 0}]
  dict set used $side,$row [expr {$slot + 1}]
  if {$side eq "west"} {
    set x [expr {$column_west + $slot * $buffer_width}]
  } else {
    set x [expr {$column_east - ($slot + 1) * $buffer_width}]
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
  if {[$bterm getIoType] eq "INPUT"} {
    place_fixed $inst west $y
  } else {
    place_fixed $inst east $y
    set net [$bterm getNet]
  }
  lappend kept [get_nets [$net getName]]
  incr count
}

global_connect
set_dont_touch $kept
utl::info FLW 941 "Bus port buffers: $count fixed beside the bus column."
