# Checks that end a placed stage in CI; each proc returns a list of faults

# Every endpoint, port and register clock constrained, in every mode
proc check_constraints {} {
    global modes
    set faults {}
    foreach {mode sdc} $modes {
        set_mode $mode
        with_output_to_variable found {
            set clean [check_setup -verbose -unconstrained_endpoints -no_output_delay \
                           -multiple_clock -loops -generated_clocks]
        }
        if {!$clean} {
            lappend faults "mode $mode: [string trim $found]"
        }
        foreach fault [check_clocked] {
            lappend faults "mode $mode: $fault"
        }
        foreach fault [check_input_delays] {
            lappend faults "mode $mode: $fault"
        }
    }
    set_mode [lindex $modes 0]
    return $faults
}

# Register clock pins without a clock
# Spare flops have their clock pin tied off until a fix takes them into use,
# so only their pins may be listed.
proc check_clocked {} {
    with_output_to_variable found {
        set clean [check_setup -verbose -no_clock]
    }
    if {$clean} { return {} }
    if {![regexp {There (?:are|is) (\d+) unclocked register/latch pins?\.\n((?:\s+\S+\n?)*)} $found -> count list]} {
        return [list "unparsed clock check: [string trim $found]"]
    }
    set pins [regexp -all -inline {\S+} $list]
    if {[llength $pins] != $count} {
        return [list "clock check lists [llength $pins] of $count unclocked pins"]
    }
    set faults {}
    foreach pin $pins {
        if {![string match spare_*_dfrbp*/CLK $pin]} { lappend faults "unclocked register pin $pin" }
    }
    return $faults
}

# Inputs without an input delay
# An asynchronous input, such as a reset, is bounded by set_max_delay alone and
# needs no input delay, so an input passes when the timer finds paths from it
# and every one of them ends on such a bound.
proc check_input_delays {} {
    with_output_to_variable found {
        set clean [check_setup -verbose -no_input_delay]
    }
    if {$clean} {
        return {}
    }
    set faults {}
    set named 0
    foreach line [lrange [split [string trim $found] \n] 1 end] {
        set name [string trim $line]
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            lappend faults "input delays: $line"
            continue
        }
        incr named
        set ends [find_timing_paths -from $port -path_delay max -unconstrained \
                      -group_path_count 100000 -endpoint_path_count 1]
        set bounded [llength $ends]
        foreach end $ends {
            if {![$end is_path_delay]} {
                set bounded 0
                break
            }
        }
        if {!$bounded} {
            lappend faults "input $name has no input delay"
        }
    }
    if {!$named} {
        lappend faults "input delays: [string trim $found]"
    }
    return $faults
}

# No SDC line that matched nothing or did nothing, as the timer warned when it read them
proc check_constraint_log {} {
    global modes reports
    set faults {}
    foreach {mode sdc} $modes {
        set log [open $reports/sdc_$mode.log]
        foreach line [split [read $log] \n] {
            if {[regexp {\[(WARNING|ERROR) STA-} $line]} {
                lappend faults "mode $mode: $line"
            }
        }
        close $log
    }
    return $faults
}

proc check_overlap {box other} {
    expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
          [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}
}

# Macros fixed inside the core, on the manufacturing grid and apart from each other and the rows
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [[$inst getBBox] getBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid at $x $y"
        }
        foreach other $boxes {
            lassign $other other_name other_box
            if {[check_overlap $box $other_box]} {
                lappend faults "$name overlaps $other_name"
            }
        }
        foreach row [$block getRows] {
            if {[check_overlap $box [$row getBBox]]} {
                lappend faults "$name overlaps row [$row getName]"
                break
            }
        }
        lappend boxes [list $name $box]
    }
    if {![llength $boxes]} {
        lappend faults "no macro found"
    }
    if {[catch {check_placement -verbose} message]} {
        lappend faults "check_placement: $message"
    }
    return $faults
}

# Every supply pin on its net, and each supply net one connected grid
proc check_supplies {nets} {
    set block [ord::get_db_block]
    set faults {}
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $nets} {
                incr open
                if {$open <= 20} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net" }
            }
        }
    }
    if {$open > 20} { lappend faults "and [expr {$open - 20}] more supply pins off their nets" }
    foreach name $nets {
        if {[catch {check_power_grid -net $name} message]} {
            lappend faults "$name grid: $message"
        }
    }
    return $faults
}

# Run them all, list the faults and tell whether the stage may stand
proc check_stage {name supplies} {
    global reports
    set faults {}
    foreach {check found} [list \
        constraints [check_constraints] \
        sdc [check_constraint_log] \
        macros [check_macros] \
        supplies [check_supplies $supplies]] {
        foreach fault $found { lappend faults "$check: $fault" }
    }
    set file [open $reports/${name}_checks.txt w]
    foreach fault $faults { puts $file $fault }
    close $file
    foreach fault $faults { puts "FAIL $fault" }
    puts "$name checks: [llength $faults] faults"
    return [expr {[llength $faults] == 0}]
}
