# sic_lane, functional mode

# Core clock
create_clock -name core_clk -period 8.68 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Test controls
# The scan enable is held low in functional mode, so only the functional data
# pins of the flops are timed.
set_case_analysis 0 [get_ports scan_en]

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
# Both sides of every lane port are registers at the boundary, so a budget
# holds the top's register, its port buffer and wire, and the clock error
# between the two levels. The top balances its registers to the lane's, at
# about 4.4 ns from clk (2.6 ns to the lane's clock pin, 1.8 ns inside), and
# the times count from the lane's mean register clock arrival. Cell delays are
# those of the scan flops and sg13g2_buf_1 at the corner named.
#
#   clock error between the levels                                 ns
#     top port register off its level's mean                       0.30
#     5% OCV on the top's unshared branches, 2.6 and 4.4 ns        0.35
#                                                                  ----
#                                                                  0.65
#   into the lane, late
#     clock error                                                  0.65
#     top register clock to output, slow                           0.35
#     buffer and up to 100 um of wire in the top's band, slow      0.40
#                                                                  ----
#                                                                  1.40  -> max 2.0
#   out of the lane, late
#     clock error                                                  0.65
#     buffer and wire to the top's lane queue register, slow       0.40
#     setup of that register, slow                                 0.38
#                                                                  ----
#                                                                  1.43  -> max 2.0
#   into the lane, early
#     top register clock to output, fast                           0.13
#     less the clock error                                        -0.65
#                                                                  ----
#                                                                 -0.52  -> min -0.55
#   out of the lane, early
#     the top pads its lane queue registers for hold, so the lane
#     only keeps its outputs until its own clock edge                    -> min 0.0
#
# The late delays leave about 0.6 ns for the revision after flat timing. The
# early input delay is negative on purpose: hold into the lane is fixed inside
# it, against a top register that may be clocked 0.65 ns early.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Revised budgets
# The first set gave every port 2.0 ns late. Flat timing of the routed top with
# its four lanes (slow corner, sign-off parasitics) found the top's side of many
# ports later than that in some context, while every lane input is registered
# at the edge and every output leaves a register, so the lane has time to
# give. Each late budget below is the worst of the four contexts plus 0.3 ns,
# and never under the first set's 2.0 ns. The early budgets held in every
# context at the fast corner (inputs no earlier than -0.02 ns, outputs needed
# no later than -0.27 ns) and stay as they were.
proc lane_inputs {late ports} {
    global outside
    set_input_delay {*}$outside -max $late [get_ports $ports]
    set_input_delay {*}$outside -min -0.55 [get_ports $ports]
}
proc lane_outputs {late ports} {
    global outside
    set_output_delay {*}$outside -max $late [get_ports $ports]
    set_output_delay {*}$outside -min 0.0 [get_ports $ports]
}

# Descriptor and LLR writes
lane_inputs 4.9 desc_wvalid
lane_inputs 5.3 {desc_wslot[*]}
lane_inputs 5.5 {desc_wparams[*]}
lane_inputs 2.5 llr_wvalid
lane_inputs 2.7 llr_wlen
lane_inputs 4.8 {llr_wslot[*]}
lane_inputs 4.6 llr_wbuf
lane_inputs 5.2 {llr_wword[*]}
lane_inputs 5.3 {llr_wdata[*]}

# Jobs, commits and code words
lane_inputs 2.8 job_valid
lane_inputs 3.3 {job_slot[*]}
lane_inputs 4.8 job_buf
lane_inputs 3.2 job_sub
lane_inputs 3.6 job_use
lane_inputs 3.1 {job_window[*]}
lane_inputs 2.0 {commit_valid commit_slot[*]}
lane_inputs 2.8 cfg_valid
lane_inputs 4.4 {cfg_addr[*]}
lane_inputs 4.9 {cfg_data[*]}
lane_outputs 3.6 pass_end
lane_outputs 3.0 pass_empty

# Update stream and credit return
lane_inputs 2.0 upd_credit
lane_outputs 5.2 upd_valid
lane_outputs 2.2 {upd_index[*]}
lane_outputs 2.3 {upd_i[*]}
lane_outputs 2.2 {upd_q[*]}
lane_outputs 2.1 upd_last

# Reset
lane_inputs 2.8 rst_n

# Scan ports
# Scan data is not shifted in this mode, but the ports keep their budgets so that every port is constrained.
set inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 2.0 $inputs
set_input_delay {*}$outside -min -0.55 $inputs

set outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 2.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
