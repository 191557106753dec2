# CLOCK
set period 11.428
set setup_uncertainty 0.35
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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

# BUDGETS
# Instances 1 to 3 take scan_in from their neighbour's scan_out, instance 0 from the top.
source flow/lookup/budgets.tcl
set bus_budget [link_budget $period $setup_uncertainty $neighbour_gap]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# HEADER STREAM
set header_inputs [get_ports {hdr_valid hdr_first hdr_last hdr_data[*] hdr_tenant[*] hdr_l3_offset[*] hdr_l4_offset[*] hdr_tag[*]}]
set_input_delay {*}$outside -max $header_budget $header_inputs
set_input_delay {*}$outside -min $header_early $header_inputs
set_output_delay {*}$outside -max $header_out_budget [get_ports hdr_ready]
set_output_delay {*}$outside -min 0.0 [get_ports hdr_ready]

# FRAME AND TABLE WRITES
set control_inputs [get_ports {frame_start bank_sel[*] wr_valid wr_macro[*] wr_addr[*] wr_data[*]}]
set_input_delay {*}$outside -max $control_budget $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs

# LOOKUP RESULT
set result_outputs [get_ports {lk_valid lk_id_a[*] lk_id_b[*] lk_tenant[*] lk_bank lk_tag[*] lk_error}]
set_output_delay {*}$outside -max $result_budget $result_outputs
set_output_delay {*}$outside -min $result_early $result_outputs

# WRITE BUS
set bus_inputs [get_ports {pbw_in_data[*] pbw_in_ctrl[*]}]
set_input_delay {*}$outside -max $bus_budget $bus_inputs
set_input_delay {*}$outside -min $bus_early $bus_inputs
set bus_outputs [get_ports {pbw_out_data[*] pbw_out_ctrl[*]}]
set_output_delay {*}$outside -max $bus_budget $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs

# TEST
set_input_delay {*}$outside -max $test_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $scan_in_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RESET
# rst_n is sampled again by the two-flop synchronizer u_reset_sync, so the partition treats it as asynchronous.
# It keeps a bound of one period from the top's register, as a control input would have, and no hold check.
set_input_delay {*}$outside -max $control_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period ;# asynchronous input, bounded
set_false_path -hold -from [get_ports rst_n] ;# asynchronous input, bounded by the line above
