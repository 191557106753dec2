# CLOCK
set period 40.0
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
set_case_analysis 1 [get_ports scan_en] ;# every scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode] ;# clock gates open, reset synchronizer bypassed

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# BUDGETS
# Ports that the top drives or loads take the test ports' share of the shift period.
source flow/lookup/budgets.tcl
set shift_budget [expr {$test_share * $period + $spine_crossing}]
set bus_budget [link_budget $period $setup_uncertainty $neighbour_gap]
set chain_budget [expr {max($shift_budget, [link_budget $period $setup_uncertainty $neighbour_link])}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# HEADER STREAM, FRAME, TABLE WRITES AND LOOKUP RESULT
set top_inputs [get_ports {hdr_valid hdr_first hdr_last hdr_data[*] hdr_tenant[*] hdr_l3_offset[*] hdr_l4_offset[*] hdr_tag[*]
  frame_start bank_sel[*] wr_valid wr_macro[*] wr_addr[*] wr_data[*]}]
set_input_delay {*}$outside -max $shift_budget $top_inputs
set_input_delay {*}$outside -min 0.0 $top_inputs
set top_outputs [get_ports {hdr_ready lk_valid lk_id_a[*] lk_id_b[*] lk_tenant[*] lk_bank lk_tag[*] lk_error}]
set_output_delay {*}$outside -max $shift_budget $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs

# WRITE BUS
set bus_inputs [get_ports {pbw_in_data[*] pbw_in_ctrl[*]}]
set_input_delay {*}$outside -max $bus_budget $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set bus_outputs [get_ports {pbw_out_data[*] pbw_out_ctrl[*]}]
set_output_delay {*}$outside -max $bus_budget $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs

# SCAN CHAINS
set_input_delay {*}$outside -max $chain_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $chain_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RESET
# With test_mode high, rst_n drives the register clears directly. It is held inactive while shifting, so it keeps
# only a bound of one period and no hold check.
set_input_delay {*}$outside -max $shift_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period ;# static while shifting, bounded
set_false_path -hold -from [get_ports rst_n] ;# static while shifting, bounded by the line above
