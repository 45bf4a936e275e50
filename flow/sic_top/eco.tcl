# sic_top ECO: repair on the extracted routes of the routed top

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/eco.tcl

set clock_tree_built 1
stage_open route
source [file join [file dirname [info script]] repair.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]
set half_height [expr {([$core yMin] + [$core yMax]) / 2}]

# Beyond setup and hold
# The lane ports are held to their budgets before slack is read, and every
# lane's registers must come within half a buffer of the top's.
proc top_failures {} {
    set failures {}
    if {[limits_broken]} { lappend failures "slew or load limits" }
    set early [early_lanes]
    if {[llength $early]} { lappend failures "early clock at [join $early {, }]" }
    return $failures
}

# Each round balances the lanes, repairs limits and holds the lane budgets
# ahead of timing repair. Extraction of the detailed routes can read a
# branch of the clock tree some 0.2 ns faster than the estimates did, and
# rerouted nets can come out over a load limit.
proc top_edits {round} {
    global reports
    balance_lanes $reports/eco_lane_clocks_$round.rpt
    repair_limits
    hold_lane_budgets
}

eco_stage hold_lane_budgets top_failures top_edits repair_drivers
