source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# B'S NETS ALONE
# Every signal net that reaches neither B nor a port is taken out, so that the detailed router meets B's nets,
# the placed cells (clock and hold buffers included) and the port nets, which the antenna step before global
# routing needs, at the column's final width.
set block [ord::get_db_block]
set sram_b [$block findInst u_sram_b.u_macro]

# The spare cells are dont_touch, which would stop their tie nets from being taken out. The trial's database is
# never written.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set reaches_b [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $sram_b} {
      set reaches_b 1
      break
    }
  }
  if {$reaches_b} {
    incr kept
  } else {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
utl::info FLW 981 "Pin route trial: $kept nets of B and the ports kept."

# ROUTE
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30 -verbose
source $::env(PRE_DETAIL_ROUTE_TCL)
set report $::env(LOOKUP_TRIAL_REPORT)
set iterations [expr {[info exists ::env(LOOKUP_TRIAL_ITERATIONS)] ? $::env(LOOKUP_TRIAL_ITERATIONS) : 64}]
detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
set violations [detailed_route_num_drvs]
utl::info FLW 982 "Pin route trial: $violations violations."
if {$violations > 0} {
  exit 1
}
