# sic_lane layout settings, shared by its stages and the floorplan check

set design sic_lane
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
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist}
set corners {slow fast}
set constraints [file normalize $flow_root/../constraints]
set modes [list func $constraints/sic_lane_func.sdc shift $constraints/sic_lane_shift.sdc]

# Outline
# Cells and macros over the core, as the tools count them, with the long edge
# horizontal. The cell area counts the flops as their scan twins.
set utilization 0.52
set aspect_ratio 0.5

# Symbol stores along the north edge, pins facing south into the logic
set macro_orientation R0
set macro_halo 20.0

# Every signal pin on the south edge, facing the banks
set pin_edge bottom

# Signals route from Metal2 up to Metal5, as Metal1 holds the rails and the cells' pins
set signal_layers {Metal2 Metal5}

# Scan
# No chain may end on the first stage of a synchronizer, whose output could
# then reach a scan_out port metastable. The sync_bit and reset_sync wrappers
# both call that register stage1.
set scan_chains 2
set scan_no_last {*stage1*}
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
