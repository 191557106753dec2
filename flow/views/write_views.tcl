set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)

read_db $::env(VIEWS_ODB)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
# The partition's early view times the minimum paths through it.
if {[info exists ::env(VIEWS_MIN_LIBS)]} {
  foreach lib $::env(VIEWS_MIN_LIBS) {
    read_liberty -min $lib
  }
}

# PARASITICS
# The kit's extraction rules give nominal wires. The slow and fast files take 12% more and less capacitance, as
# the sign-off command's corners do.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $out/${level}_$corner.spef
read_spef $out/${level}_$corner.spef

if {$::env(VIEWS_MODEL) eq "0"} {
  exit
}

# TIMING MODEL
# write_timing_model counts an input's driving cell into every arc, and the integrator's timer adds its own
# driver again, so the model is written without the constraint's driving cells. Its library gives the pins and
# arcs and stays in the log folder; the late view refills their figures from this session's timing, derates and
# extraction included, and the early view its clock-to-output arcs from the minimum paths.
rename set_driving_cell project_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $::env(VIEWS_SDC)
set_clock_latency -source 0 [all_clocks]
set model $out/logs/${level}_${corner}_model.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $model

source [file join [file dirname [info script]] late_model.tcl]
late_model::write_late $model $out/${level}_$corner.lib ${level}_$corner $out/${level}_$corner.spef
early_model::write_early $out/${level}_$corner.lib $out/${level}_${corner}_early.lib ${level}_${corner}_early \
  $out/${level}_$corner.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
