# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODE
# Shift holds the scan enable high, so every register takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens every clock gate and lets the reset ports drive the clears directly.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set core_port_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set apb_port_budget [expr {0.4 * [get_property [get_clocks pclk] period]}]

# CORE PORTS (clk)
set core_inputs [get_ports {hdr?_valid hdr?_first hdr?_last hdr?_data hdr?_tenant hdr?_l3_offset hdr?_l4_offset hdr?_tag
  pbw_in_data pbw_in_ctrl rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_clock -max $core_port_budget $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set core_outputs [get_ports {hdr?_ready res_valid res_data res_tag pbw_out_data pbw_out_ctrl
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_clock -max $core_port_budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# APB PORTS (pclk)
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata presetn scan_in[5]}]
set_input_delay {*}$apb_clock -max $apb_port_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr scan_out[5]}]
set_output_delay {*}$apb_clock -max $apb_port_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# CLOCK CROSSINGS
# Each scan chain stays within one clock, so no shift path crosses. The functional crossings still exist in the
# netlist and keep the bound of one shift period with no hold check, as in the functional mode.
set crossing_bound [get_property [get_clocks clk] period]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $crossing_bound ;# functional crossings only
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk] ;# asynchronous, bounded by the line above
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $crossing_bound ;# functional crossings only
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk] ;# asynchronous, bounded by the line above
