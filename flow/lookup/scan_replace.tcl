# SCAN FLOPS
# Every flop becomes its scan twin here, ahead of the grid: scan_replace fails on a database that has one.
# The chains are stitched by location after global placement.
scan_replace

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
if {$plain > 0 || $scan == 0} {
  utl::error FLW 921 "Scan replacement: $scan scan flops, $plain plain flops left."
}
utl::info FLW 922 "Scan replacement: $scan scan flops."
