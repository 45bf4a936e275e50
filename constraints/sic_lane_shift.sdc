# sic_lane, scan shift mode

# Core clock
# Shift runs at 25 MHz.
create_clock -name core_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Port budgets
#
# The clock tree and the registers at the boundary are those of the functional
# mode, so the early delays are the same figures. Late delays are 10 ns of the
# 40 ns shift period, as for the scan ports of the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Scan ports
# The scan enable is left free here, so both the shift paths and the enable's
# own paths to every flop are timed.
set inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min -0.55 $inputs

set outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Functional ports and reset
set inputs [get_ports {rst_n desc_wvalid desc_wslot[*] desc_wparams[*] llr_wvalid llr_wlen llr_wslot[*] llr_wbuf llr_wword[*] llr_wdata[*] job_valid job_slot[*] job_buf job_sub job_use job_window[*] commit_valid commit_slot[*] cfg_valid cfg_addr[*] cfg_data[*] upd_credit}]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min -0.55 $inputs

set outputs [get_ports {pass_end pass_empty upd_valid upd_index[*] upd_i[*] upd_q[*] upd_last}]
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
