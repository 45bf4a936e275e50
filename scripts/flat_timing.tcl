# Flat timing of sic_top with its four lanes, at one corner, from each level's
# final netlist and extracted parasitics.
# Environment: CORNER (slow or fast), MODE (func or shift), LANE_NETLIST,
# TOP_NETLIST, LANE_SPEF, TOP_SPEF, REPORT (file of figures), PATHS (paths).

source [file dirname [info script]]/../flow/lib/kit.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Both levels as one design
foreach file [kit_liberty $corner $macros] {
    read_liberty $file
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design sic_top

# Constraints as sign-off reads them, after the tree
set ::clock_tree_built 1
read_sdc constraints/sic_top_$mode.sdc
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $::env(LANE_SPEF)
}

set report [open $::env(REPORT) w]
set paths [open $::env(PATHS) w]

proc figure {name value} {
    global report
    puts $report "$name $value"
    puts "FIGURE $name $value"
}

# Worst setup and hold over the whole design
set setup [get_property [lindex [find_timing_paths -path_delay max] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min] 0] slack]
figure setup_slack_ns [format %.3f $setup]
figure hold_slack_ns [format %.3f $hold]
puts $paths [report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3]
puts $paths [report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3]

# Clock arrival at every flip-flop of both levels; the banks' SRAMs are
# clocked early on purpose and are left out
set latest 0.0
set earliest 1e9
set registers 0
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![string match sg13g2_*df* $master]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    incr registers
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
}
figure registers_timed $registers
figure clock_latency_max_ns [format %.3f $latest]
figure clock_latency_min_ns [format %.3f $earliest]
figure clock_skew_ns [format %.3f [expr {$latest - $earliest}]]

# Paths across each lane's boundary, for the lane budgets
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    foreach {direction pins} [list into [get_pins $lane/* -filter "direction == input"] \
                                  out_of [get_pins $lane/* -filter "direction == output"]] {
        set worst_setup INF
        set worst_hold INF
        foreach pin $pins {
            set name [get_full_name $pin]
            if {[string match */clk $name]} continue
            set max_path [find_timing_paths -through $pin -path_delay max]
            set min_path [find_timing_paths -through $pin -path_delay min]
            if {[llength $max_path]} {
                set slack [get_property [lindex $max_path 0] slack]
                if {$worst_setup eq "INF" || $slack < $worst_setup} { set worst_setup $slack }
            }
            if {[llength $min_path]} {
                set slack [get_property [lindex $min_path 0] slack]
                if {$worst_hold eq "INF" || $slack < $worst_hold} { set worst_hold $slack }
            }
        }
        figure ${lane}_${direction}_setup_slack_ns [format %.3f $worst_setup]
        figure ${lane}_${direction}_hold_slack_ns [format %.3f $worst_hold]
    }
}

close $report
close $paths
