source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] late_model.tcl]

# The partition's late and early views, from the session that generate_abstract opens for the same corner: the
# final database, its constraints and a propagated clock with no source latency. generate_abstract's library is
# write_timing_model's, which gives the pins and arcs; it is kept in the log folder, and the late view takes its
# place.
set corner $::env(CORNERS)

# The kit's libraries, which flat timing and sign-off read, and not the flow platform's older copy of the
# standard cells (revision 0.1.3 against 0.1.4, with 1,929 table rows that differ at the slow corner)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_view [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_view [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
foreach library [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_$sram_view.lib] {
  if {![file isfile $library]} {
    error "missing library $library"
  }
  log_cmd read_liberty $library
}
log_cmd read_db {*}[hier_options] $::env(RESULTS_DIR)/6_final.odb

# The constraints' driving cells are left out. A buffer on the clock port would put its own delay into every
# clock-to-output arc, while the top drives the pin from its own tree and times that driver itself.
rename set_driving_cell project_set_driving_cell
proc set_driving_cell {args} {}
source $::env(RESULTS_DIR)/6_final.sdc
rename set_driving_cell {}
rename project_set_driving_cell set_driving_cell

# PARASITICS
# generate_abstract reads the flow's nominal extraction at every corner. Flat timing and sign-off take 12% more
# capacitance at the slow corner and 12% less at the fast one, so both views are measured on the corner's own
# extraction, as make views writes it for flat timing.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EARLY_RULES)
adjust_rc -cc_factor $scale -gndc_factor $scale
set spef $::env(LOG_DIR)/$::env(DESIGN_NAME)_$corner.spef
write_spef $spef
read_spef $spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
set model $::env(LOG_DIR)/$::env(DESIGN_NAME)_${corner}_model.lib
file copy -force $view $model
late_model::write_late $model $view $::env(DESIGN_NAME) $spef
early_model::write_early $view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${corner}_early.lib \
  $::env(DESIGN_NAME)_${corner}_early $spef
