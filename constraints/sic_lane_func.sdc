# sic_lane, functional mode

# Core clock, at the period of the speed grade that SIC_GRADE names
source constraints/grades.tcl
create_clock -name core_clk -period $core_period [get_ports clk]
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
# Both modes read the budget lines from one file (constraints/sic_lane_ports.tcl),
# which gives the derivation.
proc lane_inputs {late early ports} {
    global outside
    set_input_delay {*}$outside -max $late [get_ports $ports]
    set_input_delay {*}$outside -min $early [get_ports $ports]
}
proc lane_outputs {late early ports} {
    global outside
    set_output_delay {*}$outside -max $late [get_ports $ports]
    set_output_delay {*}$outside -min $early [get_ports $ports]
}

# The lane's scan chains start and end at the top's scan ports, whose
# functional budget is half the period, so a scan line gives the top's share
# of the path beyond that budget.
set scan_port_budget [expr {$core_period / 2.0}]
proc lane_scan_inputs {share early ports} {
    global outside scan_port_budget
    set_input_delay {*}$outside -max [expr {$scan_port_budget + $share}] [get_ports $ports]
    set_input_delay {*}$outside -min $early [get_ports $ports]
}
proc lane_scan_outputs {share early ports} {
    global outside scan_port_budget
    set_output_delay {*}$outside -max [expr {$scan_port_budget + $share}] [get_ports $ports]
    set_output_delay {*}$outside -min $early [get_ports $ports]
}

source constraints/sic_lane_ports.tcl
