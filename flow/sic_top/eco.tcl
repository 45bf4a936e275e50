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

# Drivers of slow nets
# A repair buffer can stand on the far side of a bank stack from its driver,
# and the router then takes the wire round the banks: a buf_8 drove 460
# segments with 2.66 ns of slew at its buf_1 load, over the 2.51 ns limit,
# through the ECO rounds, while the limit repair hung a new buffer on it in
# each. Each buffer or inverter whose loads see more than 1.5 ns of slew on
# the extracted routes takes drive 16 first, which adds no cell and no wire.
proc size_slow_drivers {} {
    set sized 0
    foreach cell [concat [get_cells -filter "ref_name =~ sg13g2_buf_*"] [get_cells -filter "ref_name =~ sg13g2_inv_*"]] {
        set name [get_full_name $cell]
        if {[string match clk* $name] || [string match spare_* $name] || [string match *_clock* $name]} continue
        set master [get_property $cell ref_name]
        if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind drive] || $drive >= 16} continue
        set slew 0.0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                foreach edge {rise fall} {
                    set value [get_property $load slew_max_$edge]
                    if {$value ni {"" INF -INF}} { set slew [expr {max($slew, $value)}] }
                }
            }
        }
        if {$slew > 1.5 && [replace_cell $name sg13g2_${kind}_16]} { incr sized }
    }
    puts "eco: $sized drivers of slow nets sized up"
}

# Each round balances the lanes, repairs limits and holds the lane budgets
# ahead of timing repair. Extraction of the detailed routes can read a
# branch of the clock tree some 0.2 ns faster than the estimates did, and
# rerouted nets can come out over a load limit.
proc top_edits {round} {
    global reports
    balance_lanes $reports/eco_lane_clocks_$round.rpt
    size_slow_drivers
    repair_limits
    hold_lane_budgets
}

# The slow nets of the last round's routes are sized once more at the end.
eco_stage hold_lane_budgets top_failures top_edits repair_drivers 3 size_slow_drivers

# Tie of spare cluster c43
# Sign-off's extraction reads the routed wire of spare_c43_lo0 in two
# pieces, with the input of spare_c43_buf0 cut off from the tie, although
# the router's checks and LVS find the net whole and the flow's own
# extraction joins it. The tie stood four rows south of its loads, so it
# moves into the free gap nearest them and the net is routed again.
set tie [$block findInst spare_c43_tie0]
set xs {}
set ys {}
foreach pin [[$block findNet spare_c43_lo0] getITerms] {
    if {[$pin getInst] eq $tie} continue
    set box [[$pin getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [$box yMin]
}
remove_fillers
global_route -start_incremental
set gaps [spare_gaps]
spare_put $tie gaps [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
puts "eco: spare_c43_tie0 moved to [$tie getLocation]"
detailed_placement
global_route -end_incremental
route_details eco
stage_figures eco 1 1
stage_save eco
