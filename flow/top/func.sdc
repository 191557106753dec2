# CLOCKS
create_clock -name clk -period 11.428 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# The flow leaves scan_en and test_mode free, so that shift paths are timed at this period and get hold repair.
# Sign-off holds both low in this mode.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}] ;# functional mode
}

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set core_port_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set apb_port_budget [expr {0.4 * [get_property [get_clocks pclk] period]}]

# HEADER STREAMS (clk)
set header_inputs [get_ports {hdr?_valid hdr?_first hdr?_last hdr?_data hdr?_tenant hdr?_l3_offset hdr?_l4_offset hdr?_tag}]
set_input_delay {*}$core_clock -max 4.6 $header_inputs
set_input_delay {*}$core_clock -min 0.0 $header_inputs
set_output_delay {*}$core_clock -max 4.6 [get_ports hdr?_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports hdr?_ready]

# RESULTS (clk)
set result_outputs [get_ports {res_valid res_data res_tag}]
set_output_delay {*}$core_clock -max 5.1 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs

# WRITE BUS (clk)
set bus_inputs [get_ports {pbw_in_data pbw_in_ctrl}]
set_input_delay {*}$core_clock -max 5.7 $bus_inputs
set_input_delay {*}$core_clock -min 0.0 $bus_inputs
set bus_outputs [get_ports {pbw_out_data pbw_out_ctrl}]
set_output_delay {*}$core_clock -max 5.7 $bus_outputs
set_output_delay {*}$core_clock -min 0.0 $bus_outputs

# APB (pclk)
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set_input_delay {*}$apb_clock -max 8.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -max 8.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# RESETS AND SCAN
# Scan enable and test mode also reach APB registers. Those paths are crossings and take the bound below, so the
# ports are timed against clk alone.
set core_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_clock -max $core_port_budget $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_clock -max $core_port_budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

set apb_test_inputs [get_ports {presetn scan_in[5]}]
set_input_delay {*}$apb_clock -max $apb_port_budget $apb_test_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_test_inputs
set_output_delay {*}$apb_clock -max $apb_port_budget [get_ports {scan_out[5]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[5]}]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every path between them ends in a two-flop synchronizer, is a command FIFO entry
# that is read only after its Gray pointer has passed such a synchronizer, or starts at scan enable or test mode,
# which do not change in functional operation. One core period keeps the bits of a Gray pointer within one launch
# edge of each other and settles an entry before its pointer can be seen. A hold check between unrelated edges
# means nothing, so it is removed and the setup bound is kept.
set crossing_bound [get_property [get_clocks clk] period]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $crossing_bound ;# core to APB synchronizers
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk] ;# asynchronous, bounded by the line above
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $crossing_bound ;# APB to core synchronizers and FIFO entries
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk] ;# asynchronous, bounded by the line above
