# Flat timing of sic_top with its four lanes, at one corner, from each level's
# final netlist and extracted parasitics.
# Environment: CORNER (slow, typ or fast), MODE (func or shift), LANE_NETLIST,
# TOP_NETLIST, LANE_SPEF, TOP_SPEF, REPORT (file of figures), PATHS (paths),
# BUDGETS (port delays seen by each lane).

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

proc figure {name value} {
    global report
    puts $report "$name $value"
    puts "FIGURE $name $value"
}

# Worst setup and hold over the whole design
figure setup_slack_ns [format %.3f [worst_slack -max]]
figure hold_slack_ns [format %.3f [worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(PATHS)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $::env(PATHS)

# Path classes of the functional mode, which shift leaves out, as its 40 ns
# period sets no limit on them
if {$mode eq "func"} {
    # Worst setup through the crossbar, from the lane queues to the banks, whose
    # wires cross the channels between the bank columns
    set queues [get_cells -hierarchical u_dp.g_lane*u_queue*]
    set banks [get_cells -hierarchical u_dp.u_bank*]
    if {![llength $queues] || ![llength $banks]} { error "flat_timing: no lane queue or bank registers found" }
    set crossbar [find_timing_paths -from $queues -to $banks -path_delay max]
    if {![llength $crossbar]} { error "flat_timing: no path from the lane queues to the banks" }
    figure crossbar_setup_slack_ns [format %.3f [get_property [lindex $crossbar 0] slack]]
    report_checks -from $queues -to $banks -path_delay max -format full_clock_expanded -digits 3 >> $::env(PATHS)

    # Worst setup of the one-cycle read-add-write loop, into the banks' sum registers
    set sums [lmap cell [get_cells u_dp.u_bank*] {
        if {![regexp {\.sum\\?\[\d+\\?\]\$} [get_full_name $cell]]} continue
        set cell
    }]
    if {[llength $sums] != 256} { error "flat_timing: [llength $sums] sum registers found, not 256" }
    # A path group each, asynchronous checks apart, so the least of them counts
    proc least_slack {paths} {
        tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
    }
    set loop [find_timing_paths -to $sums -path_delay max]
    figure loop_setup_slack_ns [format %.3f [least_slack $loop]]

    # Worst setup of the other path classes: bank read data, the scan data from
    # the scan_in ports, and the segment stream's inputs and outputs
    proc class_figure {name args} {
        set paths [find_timing_paths {*}$args -path_delay max]
        if {![llength $paths]} { error "flat_timing: no path for $name" }
        figure $name [format %.3f [least_slack $paths]]
    }
    class_figure sram_read_setup_slack_ns -through [get_pins -hierarchical */A_DOUT*]
    class_figure scan_feed_setup_slack_ns -from [get_ports {scan_in[*]}]
    class_figure segment_input_setup_slack_ns -from [get_ports {seg_in_valid seg_in_data[*] seg_in_last seg_out_ready}]
    class_figure segment_output_setup_slack_ns -to [get_ports {seg_in_ready seg_out_valid seg_out_data[*] seg_out_last}]

    # The clip flags, STICKY.clip and the read data bits that they reach, where
    # the netlist has them
    set flags [get_nets -quiet {u_dp.u_bank*.sum_clip u_regs.sticky_clip}]
    if {[llength $flags]} {
        if {[llength $flags] != 9} { error "flat_timing: [llength $flags] clip flag nets found, not 9" }
        set ends [lmap net $flags { get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"] }]
        foreach cell [get_cells u_regs.apb_rdata*] {
            if {[regexp {\[[013]\\?\]\$} [get_full_name $cell]]} { lappend ends $cell }
        }
        set late [find_timing_paths -to $ends -path_delay max]
        set early [find_timing_paths -to $ends -path_delay min]
        figure clip_setup_slack_ns [format %.3f [least_slack $late]]
        figure clip_hold_slack_ns [format %.3f [least_slack $early]]
        report_checks -to $ends -path_delay max -format full_clock_expanded -digits 3 >> $::env(PATHS)
        report_checks -to $ends -path_delay min -format full_clock_expanded -digits 3 >> $::env(PATHS)
    }
}

# Clock arrival at every flip-flop on the core clock, in both levels; the
# banks' SRAMs are clocked early on purpose and are left out
set latest 0.0
set earliest 1e9
set registers 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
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

# Port delays that each lane sees in its place, for the lane budgets
# An input's delay is its arrival at the lane pin after the mean clock
# arrival at that lane's registers; an output's is what the top leaves of the
# period after the pin, so both compare with the budgets in the lane's SDC.
# Each register counts midway between its early and late clock arrival, as
# the constraint helper counts the mean, and a pin's figure is the worse of
# its two edges.
proc edge_values {pin property} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin ${property}_$edge]
        if {$value ne "" && $value ne "INF" && $value ne "-INF"} { lappend values $value }
    }
    return $values
}
set period [get_property [get_clocks core_clk] period]
set budgets [open $::env(BUDGETS) w]
puts $budgets "lane\tport\tdirection\tlate_ns\tearly_ns"
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $lane/* $name]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late in {"" INF} || $early in {"" INF}} continue
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
    }
    set mean [expr {$sum / $count}]
    figure ${lane}_clock_mean_ns [format %.3f $mean]
    foreach pin [get_pins $lane/*] {
        set name [get_full_name $pin]
        if {[string match */clk $name]} continue
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            set late [edge_values $pin arrival_max]
            set early [edge_values $pin arrival_min]
            if {![llength $late] || ![llength $early]} continue
            puts $budgets [format "%s\t%s\tinput\t%.3f\t%.3f" $lane [file tail $name] \
                               [expr {[tcl::mathfunc::max {*}$late] - $mean}] [expr {[tcl::mathfunc::min {*}$early] - $mean}]]
        } else {
            # what the top needs after the pin, and how long it needs it held
            set required {}
            set held {}
            foreach edge {rise fall} {
                set late [get_property $pin arrival_max_$edge]
                set slack [get_property $pin slack_max_$edge]
                set early [get_property $pin arrival_min_$edge]
                set hold [get_property $pin slack_min_$edge]
                if {$late ni {"" INF -INF} && $slack ni {"" INF -INF}} { lappend required [expr {$late + $slack}] }
                if {$early ni {"" INF -INF} && $hold ni {"" INF -INF}} { lappend held [expr {$early - $hold}] }
            }
            if {![llength $required] || ![llength $held]} continue
            puts $budgets [format "%s\t%s\toutput\t%.3f\t%.3f" $lane [file tail $name] \
                               [expr {$mean + $period - [tcl::mathfunc::min {*}$required]}] [expr {[tcl::mathfunc::max {*}$held] - $mean}]]
        }
    }
}
close $budgets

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
