# ECO stage on a routed database
#
# A level's eco.tcl opens the routed database and runs eco_stage with four
# scripts of its own: constraints that the judgement adds, checks beyond
# setup and hold (each returns a list of what fails), the edits of one
# repair round ahead of timing repair, which take the round's number, and
# the repair of slew and load limits that follows the setup repair, and
# optionally the number of rounds (three) and a closing edit. With a
# closing edit, the rounds stop once setup and hold are met, and whatever
# else still fails goes to the closing edit, which runs without timing
# repair before its nets are routed and judged. A further round of timing
# repair can undo what the earlier ones reached.

# What still fails
# Each corner reads the extracted wires at its own capacitance, as sign-off
# does. The stage's targets keep 0.1 ns of setup and 0.05 ns of hold in
# hand, because the flow's extraction and sign-off's differ by a few tens of
# picoseconds.
proc eco_judge {round constrain checks} {
    global results modes corners kit_platform
    extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
    write_spef $results/eco_extracted.spef
    stage_read_parasitics $results/eco_extracted.spef
    uplevel #0 $constrain
    set scenes [concat {*}[lmap {mode sdc} $modes { lmap corner $corners { string cat ${mode}_$corner } }]]
    set setup [tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack -max -scene $scene }]]
    set hold [tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack -min -scene $scene }]]
    set failures {}
    if {$setup < 0.1} { lappend failures [format "setup %.3f ns" $setup] }
    if {$hold < 0.05} { lappend failures [format "hold %.3f ns" $hold] }
    lappend failures {*}[uplevel #0 $checks]
    puts [format "eco: extracted before round %d, setup %.3f ns, hold %.3f ns, %d other failures" \
              $round $setup $hold [expr {[llength $failures] - ($setup < 0.1) - ($hold < 0.05)}]]
    return $failures
}

proc eco_stage {constrain checks edits limits {rounds 3} {closing ""}} {
    global results
    set failures [eco_judge 1 $constrain $checks]
    if {![llength $failures]} {
        puts "eco: nothing fails, the routed database is kept unchanged"
        # A copy keeps the source's time to the second, which make would
        # take as older than the routed database.
        file copy -force $results/route.odb $results/eco.odb
        file copy -force $results/route.def $results/eco.def
        exec touch $results/eco.odb $results/eco.def
        stage_figures eco 1 1
        return
    }
    puts "eco: to repair: [join $failures {; }]"

    # Repair on extracted routes
    # The router finishes the nets that each round touched, round by round.
    # Decap and fill come out for the repair's new cells, and go back into
    # the gaps that are left before the routes are finished.
    for {set round 1} {$round <= $rounds} {incr round} {
        remove_fillers
        global_route -start_incremental
        uplevel #0 [list {*}$edits $round]
        repair_setup -skip_pin_swap -setup_margin 0.15
        uplevel #0 $limits
        repair_timing -hold -hold_margin 0.05
        detailed_placement
        global_route -end_incremental
        route_details eco
        set failures [eco_judge [expr {$round + 1}] $constrain $checks]
        if {![llength $failures]} break
        if {$closing ne "" && ![llength [lsearch -all -regexp $failures {^(setup|hold) }]]} break
    }
    if {[llength $failures] && $closing ne ""} {
        remove_fillers
        global_route -start_incremental
        uplevel #0 $closing
        detailed_placement
        global_route -end_incremental
        route_details eco
        set failures [eco_judge [expr {$rounds + 2}] $constrain $checks]
    }
    if {[llength $failures]} {
        puts "eco: left after $rounds rounds: [join $failures {; }]"
    }

    stage_figures eco 1 1
    stage_save eco
}
