set top_odb [expr {[info exists ::env(BUS_STAGES_TOP_ODB)] ? $::env(BUS_STAGES_TOP_ODB) \
  : "build/top-eco/results/ihp-sg13g2/pcl_top/base/6_final.odb"}]
set lookup_odb [expr {[info exists ::env(BUS_STAGES_LOOKUP_ODB)] ? $::env(BUS_STAGES_LOOKUP_ODB) \
  : "build/lookup/results/ihp-sg13g2/pcl_lookup/base/6_final.odb"}]
read_db $top_odb
set top [ord::get_db_block]
set lookup_db [odb::dbDatabase_create]
odb::read_db $lookup_db $lookup_odb
set lookup [[$lookup_db getChip] getBlock]
set dbu [$top getDbUnitsPerMicron]

# Flops of one stage, its clock gate left out: count, how many have their reset pin tied high, and the box around
# them, shifted by an offset in database units
proc stage_flops {block prefix dx dy} {
  set count 0
  set tied 0
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $prefix.* [$inst getName]] || ![$master isSequential]} continue
    if {[string match sg13g2_*lgcp* [$master getName]]} continue
    incr count
    set reset [$inst findITerm RESET_B]
    if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
      foreach iterm [[$reset getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
          incr tied
        }
      }
    }
    set box [$inst getBBox]
    lappend xs [expr {[$box xMin] + $dx}] [expr {[$box xMax] + $dx}]
    lappend ys [expr {[$box yMin] + $dy}] [expr {[$box yMax] + $dy}]
  }
  if {!$count} {
    error "no flops under $prefix"
  }
  return [list $count $tied [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$ys]]
}

# STAGES, WEST TO EAST
set stages [list [list 1 "west strip" u_bus_west {*}[stage_flops $top u_bus_west 0 0]]]
for {set index 0} {$index < 4} {incr index} {
  set inst [$top findInst u_lookup$index]
  if {[$inst getOrient] ne "R0"} {
    error "u_lookup$index is [$inst getOrient], the offsets below assume R0"
  }
  lassign [$inst getLocation] x y
  lappend stages [list [expr {$index + 2}] "u_lookup$index rows under B" u_lookup$index/u_bus_stage \
    {*}[stage_flops $lookup u_bus_stage $x $y]]
}
lappend stages [list 6 "east strip" u_bus_east {*}[stage_flops $top u_bus_east 0 0]]

# TABLE
set row "   %-5s  %-22s  %-25s  %-5s  %-16s  %-18s  %-18s"
set rule [format $row ===== [string repeat = 22] [string repeat = 25] ===== [string repeat = 16] [string repeat = 18] \
  [string repeat = 18]]
puts ".. table:: Write bus stages"
puts ""
puts $rule
puts [string trimright [format $row stage place instance flops "reset tied high" "x (um)" "y (um)"]]
puts $rule
foreach stage $stages {
  lassign $stage number place name count tied x0 x1 y0 y1
  puts [string trimright [format $row $number $place ``$name`` $count $tied \
    [format "%.2f to %.2f" [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]] \
    [format "%.2f to %.2f" [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]]]
}
puts $rule
