# Lane port budgets, in ns from the mean clock arrival at the lane's registers
#
# The first set gave every port 2.0 ns late. Release 1.4 revised the late
# budgets from flat timing at 115.2 MHz and kept the early ones. They are
# revised once more for the 122.88 MHz grade, late and early, from flat timing
# of the release 1.4 layouts at 8.138 ns (run base122-flat: both levels' final
# netlists with sign-off parasitics, the four placed contexts, both edges, and
# each lane's mean taken midway between early and late clock arrival as the
# constraint helper takes it). Each late budget is the worst context at the
# slow corner plus 0.3 ns, rounded up to 0.1 ns and never under the first
# set's 2.0 ns. Each input's early budget is its earliest change in any
# context at the fast corner less 0.3 ns, rounded down to 0.05 ns. The first
# set's -0.55 ns assumed a top register 0.65 ns early against the lane's
# gated branch; flat timing finds the earliest change at +0.02 ns, so the
# lane no longer pads its inputs with about 2 ns of delay cells at the slow
# corner. Outputs keep 0.0 ns, as the top needs none held past -0.17 ns. The
# scan ports get budgets of their own for the first time: each lane chain
# starts and ends at the top's scan ports, whose functional budget is half
# the period. The same budgets serve both grades, and a
# port delay in ns holds at both clocks for every line but the scan ports,
# whose lines follow the top's scan port budget.
#
# Each line gives the late and the early delay of its ports. The functional
# constraints apply both. The shift constraints apply the early one, because
# the tree and the boundary registers are the same in both modes, and 10 ns
# late.

# Descriptor and LLR writes
lane_inputs 3.3 -0.10 desc_wvalid
lane_inputs 4.1 -0.10 {desc_wslot[*]}
lane_inputs 5.1 -0.25 {desc_wparams[*]}
lane_inputs 2.0 -0.30 llr_wvalid
lane_inputs 2.0 -0.30 llr_wlen
lane_inputs 4.3 -0.10 {llr_wslot[*]}
lane_inputs 3.6 -0.05 llr_wbuf
lane_inputs 3.4 -0.10 {llr_wword[*]}
lane_inputs 4.7 -0.10 {llr_wdata[*]}

# Jobs, commits and code words
lane_inputs 2.0 -0.30 job_valid
lane_inputs 2.0 -0.25 {job_slot[*]}
lane_inputs 2.0 -0.25 job_buf
lane_inputs 2.3 -0.30 job_sub
lane_inputs 2.4 -0.25 job_use
lane_inputs 2.2 -0.30 {job_window[*]}
lane_inputs 2.0 -0.30 {commit_valid commit_slot[*]}
lane_inputs 2.1 -0.25 cfg_valid
lane_inputs 3.2 -0.20 {cfg_addr[*]}
lane_inputs 4.5 -0.20 {cfg_data[*]}
lane_outputs 2.5 0.0 pass_end
lane_outputs 2.4 0.0 pass_empty

# Update stream and credit return
lane_inputs 2.0 -0.25 upd_credit
lane_outputs 4.5 0.0 upd_valid
lane_outputs 2.4 0.0 {upd_index[*]}
lane_outputs 2.5 0.0 {upd_i[*]}
lane_outputs 2.4 0.0 {upd_q[*]}
lane_outputs 2.1 0.0 upd_last

# Reset
lane_inputs 2.6 0.15 rst_n

# Scan chains
# Each chain starts and ends at a scan port of the top, so a scan line gives
# the top's share of the path beyond that port's budget: half the period in
# the functional mode and 10 ns in shift. The shares are those of the 5.6 and
# 7.0 ns set at 122.88 MHz, and flat timing at both clocks and in shift holds
# them to the placed contexts (the lane budget tables give the margins).
lane_scan_inputs 1.531 -0.30 {scan_in[*]}
lane_scan_outputs 2.931 0.0 {scan_out[*]}
