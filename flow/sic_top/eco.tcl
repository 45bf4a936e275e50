# sic_top ECO: repair on the extracted routes of the routed top

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] repair.tcl]

set clock_tree_built 1
stage_open route
set block [ord::get_db_block]
set core [$block getCoreArea]
set half_height [expr {([$core yMin] + [$core yMax]) / 2}]
set scenes [concat {*}[lmap {mode sdc} $modes { lmap corner $corners { string cat ${mode}_$corner } }]]

# What still fails
# Each corner reads the extracted wires at its own capacitance, as sign-off
# does, and the lane ports are held to their budgets. The stage's targets
# keep 0.1 ns of setup and 0.05 ns of hold in hand, because the flow's
# extraction and sign-off's differ by a few tens of picoseconds, and every
# lane's registers within half a buffer of the top's.
proc eco_judge {round} {
    global results scenes kit_platform
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
    write_spef $results/eco_extracted.spef
    stage_read_parasitics $results/eco_extracted.spef
    hold_lane_budgets
    set setup [tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack -max -scene $scene }]]
    set hold [tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack -min -scene $scene }]]
    set broken [limits_broken]
    set early [early_lanes]
    set failures {}
    if {$setup < 0.1} { lappend failures [format "setup %.3f ns" $setup] }
    if {$hold < 0.05} { lappend failures [format "hold %.3f ns" $hold] }
    if {$broken} { lappend failures "slew or load limits" }
    if {[llength $early]} { lappend failures "early clock at [join $early {, }]" }
    puts [format "eco: extracted before round %d, setup %.3f ns, hold %.3f ns, limits %s, %d lanes early" \
              $round $setup $hold [expr {$broken ? "broken" : "met"}] [llength $early]]
    return $failures
}

set failures [eco_judge 1]
if {![llength $failures]} {
    puts "eco: nothing fails, the routed database is kept unchanged"
    # A copy keeps the source's time to the second, which make would
    # take as older than the routed database.
    file copy -force $results/route.odb $results/eco.odb
    file copy -force $results/route.def $results/eco.def
    exec touch $results/eco.odb $results/eco.def
    stage_figures eco 1 1
    exit
}
puts "eco: to repair: [join $failures {; }]"

# Repair on extracted routes
# Extraction of the detailed routes can read a branch of the clock tree some
# 0.2 ns faster than the estimates did. The segment stream's input paths,
# padded for hold behind their ports, have no slack to give for that, and
# rerouted nets can come out over a load limit. Each round balances the
# lanes, repairs limits, setup to 0.15 ns in hand and hold on the extracted
# wires, and the router finishes the nets that it touched, up to three
# rounds.
remove_fillers
for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    balance_lanes $reports/eco_lane_clocks_$round.rpt
    repair_limits
    hold_lane_budgets
    repair_timing -setup -skip_pin_swap -setup_margin 0.15
    repair_timing -hold -hold_margin 0.05
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
        -output_drc $reports/eco_drc.rpt
    set failures [eco_judge [expr {$round + 1}]]
    if {![llength $failures]} break
}
if {[llength $failures]} {
    puts "eco: left after three rounds: [join $failures {; }]"
}
check_antennas -report_file $reports/eco_antennas.rpt

# Fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

stage_figures eco 1 1
stage_save eco
