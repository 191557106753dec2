set block [ord::get_db_block]

# BUS PORT BUFFERS
# The west bus pins run over C, where no cell can stand. Left to the placer, their port buffers land far from the
# band and pull the bus across the macro where no vertical layer is free. Each bus port gets its buffer here
# instead, fixed level with its pin: an input's at the west end of its row beside C, an output's at the east end
# of its row at the partition's edge. The net between pin and buffer is left untouched, so that neither the port
# buffering nor repair puts a cell over a macro.
set buffer_cell sg13g2_buf_2
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set sram_c [$block findInst u_sram_c.u_macro]

# The band's rows start beside C and end at the east edge.
set band_west Inf
set band_east -Inf
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [[$sram_c getBBox] xMax] && [$box yMax] <= [[$sram_c getBBox] yMax]} {
    set band_west [expr {min($band_west, [$box xMin])}]
    set band_east [expr {max($band_east, [$box xMax])}]
    dict set band_rows [$box yMin] [$row getOrient]
  }
}
if {![dict size $band_rows]} {
  utl::error FLW 942 "Bus port buffers: no rows east of C."
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [[$block getCoreArea] yMin]

# Each row takes its cells side by side, inwards from the band's ends.
set used [dict create]
proc place_fixed {inst side y} {
  upvar used used band_west band_west band_east band_east band_rows band_rows
  upvar row_height row_height row_origin row_origin
  set row [expr {$row_origin + (($y - $row_origin) / $row_height) * $row_height}]
  set offset [expr {[dict exists $used $side,$row] ? [dict get $used $side,$row] : 0}]
  set width [[$inst getMaster] getWidth]
  dict set used $side,$row [expr {$offset + $width}]
  if {$side eq "west"} {
    set x [expr {$band_west + $offset}]
  } else {
    set x [expr {$band_east - $offset - $width}]
  }
  $inst setOrient [dict get $band_rows $row]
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
  # An input pin carries about 790 um of Metal5 into the buffer's gate, so it gets an antenna diode beside the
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
utl::info FLW 941 "Bus port buffers: $count fixed at the ends of the band."
source [file join [file dirname [info script]] sram_b_pins.tcl]
