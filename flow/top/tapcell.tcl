set block [ord::get_db_block]
set core [$block getCoreArea]

# Two steps wait for this stage because the macro placer, which runs before it, stops on them: halos overlapping
# macros (MPL-0065) and fixed standard cells (MPL-0050).

# HALOS
# Halos are placement blockages, since the partitions take a narrower one than the SRAMs.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set halo [ord::microns_to_dbu [expr {[$master getName] eq "pcl_lookup" ? $::env(TOP_LOOKUP_HALO) : $::env(TOP_SRAM_HALO)}]]
  set box [$inst getBBox]
  create_blockage -region [list \
    [ord::dbu_to_microns [expr {max([$box xMin] - $halo, [$core xMin])}]] \
    [ord::dbu_to_microns [expr {max([$box yMin] - $halo, [$core yMin])}]] \
    [ord::dbu_to_microns [expr {min([$box xMax] + $halo, [$core xMax])}]] \
    [ord::dbu_to_microns [expr {min([$box yMax] + $halo, [$core yMax])}]]]
}

# ROWS UNDER MACROS
# The rows are cut before the gates below are fixed. Cut afterwards, the row that holds the gates stayed whole, and
# its Metal1 rails crossed all four partitions (8 shorts at sign-off).
cut_rows

# BUS STAGE CLOCK GATES
# The placer pulls each outer stage's clock gate towards the spine by its test enable, below the strip. The gate
# is fixed in the middle of its strip at the height of the bus pins, where its gated clock reaches every flop.
set site [[lindex [$block getRows] 0] getSite]
foreach {stage pins x} [list \
    u_bus_west pbw_in_* [expr {[$core xMin] + [ord::microns_to_dbu 40]}] \
    u_bus_east pbw_out_* [expr {[$core xMax] - [ord::microns_to_dbu 40]}]] {
  set ys {}
  foreach bterm [$block getBTerms] {
    if {[string match $pins [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set gate_row {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && [$box xMax] > $x && [$box yMin] <= $y && [$box yMax] > $y} {
      set gate_row $row
    }
  }
  set box [$gate_row getBBox]
  set gate_x [expr {[$box xMin] + ($x - [$box xMin]) / [$site getWidth] * [$site getWidth]}]
  foreach inst [$block getInsts] {
    if {[string match $stage.* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      $inst setOrient [$gate_row getOrient]
      $inst setLocation $gate_x [$box yMin]
      $inst setPlacementStatus FIRM
      utl::info FLW 985 "[$inst getName] fixed at ([ord::dbu_to_microns $gate_x], [ord::dbu_to_microns [$box yMin]])."
    }
  }
}
