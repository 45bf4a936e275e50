# sic_top layout settings, shared by its stages

set design sic_top
set flow_root [file normalize [file join [file dirname [info script]] ..]]
foreach part {kit stage scan checks spares fill detail} {
    source $flow_root/lib/$part.tcl
}
if {[info exists ::env(RESULTS_DIR)]} {
    set results $::env(RESULTS_DIR)
    set reports $::env(REPORTS_DIR)
    file mkdir $results $reports
}

# Views and timing
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
set corners {slow fast}
set modes [list func $flow_root/../constraints/sic_top_func.sdc \
                shift $flow_root/../constraints/sic_top_shift.sdc]

# Hardened lane, placed four times from the abstract that the lane flow writes
# (its LEF and one Liberty view a corner)
if {[info exists ::env(LANE_VIEWS)]} {
    set lane_views $::env(LANE_VIEWS)
} else {
    set lane_views [file normalize $flow_root/../build/sic_lane/views]
}
set block_lef [list $lane_views/sic_lane.lef]
set block_liberty [dict create \
    slow [list $lane_views/sic_lane_slow.lib] \
    fast [list $lane_views/sic_lane_fast.lib]]

# Outline
# Eight banks in two rows of four, each row with a band of logic along its pin
# edge, and two lanes beyond each band, flush with the core's north and south
# edges. The channels between the bank columns and beside the bank block carry
# the wires between the two bands. The side channels are wider, as they also
# take the control buses from the east corners to the lanes across the bank
# block. The bands are deep enough for the crossbar's broadcast along them,
# which has only Metal3 and Metal5 to run on.
set core_margin 4.0
set column_channel 40.0
set side_channel 100.0
set row_gap 20.0
set band 240.0
set lane_gap 40.0
set corner_width 100.0
set macro_halo 4.0

# Band regions
# Each bank pipeline (some 30,000 um2 with its gates) takes the half of the
# band along the bank row over the middle of its bank. Spread over the bank's
# whole width, the adders of the one-cycle sum loop followed the data pins and
# the loop missed by 7 ns. Each lane queue (some 35,000 um2 with its gates)
# takes the other half, across a width that leaves it about half full.
set bank_depth 120.0
set bank_region_width 360.0
set queue_width 600.0

# Pins, outline and supply straps of the released top
set released_interface $flow_root/sic_top/released_interface.def

# Top signals run up to TopMetal1; TopMetal2 carries the supplies.
set signal_layers {Metal2 TopMetal1}

# Scan
# The top's own four chains. No chain may end on the first stage of a
# synchronizer, whose output could then reach a scan_out port metastable; the
# sync_bit and reset_sync wrappers both call that register stage1. Nor may
# one end on a flop of the APB clock (the APB slave and its reset
# synchronizer), since the scan outputs are timed
# against the core clock and the path would cross between the two.
set scan_chains 4
set scan_no_last {*.stage1* u_apb.* u_apb_reset.*}
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
