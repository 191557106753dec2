set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 4

# SCAN FLOPS
# Spare flops stay off the chains.
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 931 "Scan stitching: [llength $flops] scan flops found."
}

# ORDER
# A serpentine through horizontal bands keeps every shift hop short.
set band [expr {int(20.0 * $dbu)}]
set ordered {}
foreach flop $flops {
  lassign $flop inst x y
  set row [expr {$y / $band}]
  lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]

# HELPERS
source flow/common/scan_procs.tcl

# SCAN ENABLE
# The scan-enable pins get a tree of their own from the port, so that it stays off the path from scan_en to the
# clock gates' test enable. It is built by location in groups of eight, the library's fanout limit, since repair
# alone makes a deep chain of small buffers from a net of this size.
set enable_master [[ord::get_db] findMaster sg13g2_buf_4]
set loads {}
foreach inst $ordered {
  set iterm [$inst findITerm SCE]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  lappend loads $iterm
}
set level 0
while {[llength $loads] > 1} {
  set drivers {}
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    # The net must not share the buffer's name. A parasitics file then reads its nodes as pins of the buffer.
    set name scan_enable_${level}_[expr {$first / 8}]
    set buffer [odb::dbInst_create $block $enable_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    set group [lrange $loads $first [expr {$first + 7}]]
    foreach iterm $group {
      $iterm connect $net
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  set loads $drivers
  incr level
}
[lindex $loads 0] connect [port_net scan_en]
utl::info FLW 934 "Scan enable: a tree of $level levels."

# CHAINS
# A chain never ends on the first stage of the reset synchronizer.
set length [expr {int(ceil([llength $ordered] / double($chain_count)))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  if {[string match *reset_sync.stage1* [[lindex $members end] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    connect_input $inst SCD $previous
    set previous [output_net $inst]
  }

  # The port buffer stays and takes the chain in place of the tie cell.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set old_net [[$driver findITerm A] getNet]
    connect_input $driver A $previous
  } else {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old_net $out_net
    $bterm disconnect
    $bterm connect $previous
  }
  remove_unloaded $old_net
  utl::info FLW 933 "Scan chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]."
}

# SCAN PORT BUFFERS
buffer_scan_ports

# SPARE CELLS
# They follow the stitching, so that no chain meets them, and detailed placement legalizes them.
source flow/lookup/spare_groups.tcl
