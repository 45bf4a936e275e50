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
set_input_delay {*}$outside -max 10.0 [get_ports scan_en]
set_input_delay {*}$outside -min -0.55 [get_ports scan_en]

# Functional ports and reset
# Late delays are 10 ns, and the early ones are the functional budgets.
proc lane_inputs {late early ports} {
    global outside
    set_input_delay {*}$outside -max 10.0 [get_ports $ports]
    set_input_delay {*}$outside -min $early [get_ports $ports]
}
proc lane_outputs {late early ports} {
    global outside
    set_output_delay {*}$outside -max 10.0 [get_ports $ports]
    set_output_delay {*}$outside -min $early [get_ports $ports]
}

# Scan data
# The chains start and end at the top's scan ports, whose shift budget is
# 10 ns, and the top's share of the path beyond it is the same as in the
# functional mode, on the same clock tree.
set scan_port_budget 10.0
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
