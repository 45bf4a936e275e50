# sic_top, scan shift mode

# Clocks
# The tester drives both clock ports from one 25 MHz shift clock, so the two
# domains are timed together and chains may pass from one to the other.
create_clock -name core_clk -period 40.0 [get_ports clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk apb_clk}]

# Test controls
# Shift holds the scan enable high, and the test mode opens every clock gate
# and passes both reset ports straight to the registers.
set_case_analysis 1 [get_ports {scan_en scan_mode}]
# The tester holds both resets released while the chains shift.
set_case_analysis 1 [get_ports {rst_n apb_rst_n}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# Scan chains
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_edge -max 10.0 $scan_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set_output_delay {*}$core_edge -max 10.0 $scan_outputs
set_output_delay {*}$core_edge -min 0.0 $scan_outputs

# Core domain ports
set core_inputs [get_ports {seg_in_valid seg_in_data[*] seg_in_last seg_out_ready
                            desc_valid desc_data[*] llr_valid llr_data[*] llr_last
                            res_req_valid res_req_addr[*] res_rsp_ready}]
set core_outputs [get_ports {seg_in_ready seg_out_valid seg_out_data[*] seg_out_last
                             desc_ready llr_ready
                             res_req_ready res_rsp_valid res_rsp_data[*]}]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# APB ports
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_edge -max 10.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 10.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs
