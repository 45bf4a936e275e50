# sic_top routing: global route with repair, antennas, decap and fill, detailed route

source [file join [file dirname [info script]] setup.tcl]

set clock_tree_built 1
stage_open cts
set block [ord::get_db_block]
set core [$block getCoreArea]
set half_height [expr {([$core yMin] + [$core yMax]) / 2}]

source [file join [file dirname [info script]] repair.tcl]

# Global route
# No capacity is held back. The top's routes crowd where no pin needs access:
# the rowless channels between the bank columns, their mouths at the bands,
# and TopMetal1 over the banks, the only upright layer there. A reserve for
# pin access, as in the lane, takes its tracks from exactly those places and
# leaves overflow there, and the detailed router finds pin access in the
# bands without it. The route must end without overflow, or the stage stops.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.0
global_route -congestion_report_file $reports/groute_congestion.rpt

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
global_connect
global_route

# Repair on global routes
# Only the nets that the repair touches are routed again, so the slack that
# it leaves is the slack that the detailed router starts from. A rerouted
# net can detour round a crowded channel, which costs a crossbar path a
# nanosecond, so the repair runs again on the new routes, up to three
# rounds, until 0.1 ns of setup and 0.05 ns of hold are left. Setup is
# repaired to 0.2 ns in hand, about what extraction of the detailed routes
# takes from the input and crossbar paths. The setup repair restructures
# and rebuffers with small cells, some of which come to drive a long wire
# (a nand2_1 with 0.4 pF and a 3.9 ns slew on one crossbar path), so the
# limits are repaired again after it, and weak drivers sized up.
set scenes [concat {*}[lmap {mode sdc} $modes { lmap corner $corners { string cat ${mode}_$corner } }]]
estimate_parasitics -global_routing
for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    repair_limits
    hold_lane_budgets
    repair_setup -skip_pin_swap -setup_margin 0.2
    repair_drivers
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set setup [tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack -max -scene $scene }]]
    set hold [tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack -min -scene $scene }]]
    puts [format "route: repair round %d leaves setup %.3f ns, hold %.3f ns" $round $setup $hold]
    if {$setup >= 0.1 && $hold >= 0.05} break
}
check_antennas -report_file $reports/groute_antennas.rpt

stage_figures groute 1 1
stage_report groute
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_limits.rpt
stage_save groute

# Decap, fill and detailed routes
route_details route

stage_figures route 0
stage_save route
