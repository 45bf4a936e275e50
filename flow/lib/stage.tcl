# Stage databases, constraints and reports
#
# A level's setup.tcl sets design, results, reports, corners, modes and macros
# before these procs run.

# Constraints of every mode, timed at every corner
# Each mode's SDC is read into a log of its own, which the end checks search
# for names that matched nothing.
proc stage_constraints {} {
    global reports corners modes macros
    foreach {mode sdc} $modes {
        set_mode $mode
        log_begin $reports/sdc_$mode.log
        read_sdc -mode $mode $sdc
        log_end
    }
    foreach {mode sdc} $modes {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [stage_liberty $corner]
        }
    }
    set_mode [lindex $modes 0]
    kit_wire_rc
}

# Liberty of one corner: the kit's, then any hardened blocks' of this level
proc stage_liberty {corner} {
    global macros
    set files [kit_liberty $corner $macros]
    if {[info exists ::block_liberty]} {
        lappend files {*}[dict get $::block_liberty $corner]
    }
    return $files
}

# Extracted parasitics at every corner
# Extraction gives nominal wires. The slow corner reads them with 12% more
# capacitance and the fast one with 12% less, as the sign-off timing does, each
# from a copy of the SPEF whose capacitance unit is scaled.
proc stage_corner_spef {spef corner {folder ""}} {
    set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set copy [file rootname $spef]_$corner.spef
    if {$folder ne ""} {
        set copy [file join $folder [file tail $copy]]
    }
    set source [open $spef]
    set target [open $copy w]
    fconfigure $source -translation binary -buffersize 1048576
    fconfigure $target -translation binary -buffersize 1048576
    set scaled 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
            puts $target "*C_UNIT [expr {$value * $factor}] $unit"
            set scaled 1
            break
        }
        puts $target $line
    }
    if {!$scaled} { error "stage_corner_spef: $spef has no C_UNIT line" }
    fcopy $source $target
    close $source
    close $target
    return $copy
}

proc stage_read_parasitics {spef} {
    global corners modes
    foreach corner $corners {
        set copy [stage_corner_spef $spef $corner]
        foreach {mode sdc} $modes {
            read_spef -corner ${mode}_$corner $copy
        }
    }
}

# Open the database that an earlier stage saved
proc stage_open {previous} {
    global results corners macros
    read_db $results/$previous.odb
    kit_read $corners $macros 0
    if {[info exists ::block_liberty]} {
        foreach corner $corners {
            foreach file [dict get $::block_liberty $corner] { read_liberty $file }
        }
    }
    stage_constraints
}

proc stage_save {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}

# Area, utilization and slack of a stage
proc stage_report {name} {
    global reports modes corners
    set file $reports/$name.rpt
    report_design_area > $file
    foreach {mode sdc} $modes {
        set_mode $mode
        foreach corner $corners {
            set scene ${mode}_$corner
            report_checks -path_delay max -scenes $scene -group_path_count 5 -format end >> $file
            report_checks -path_delay max -scenes $scene -fields {slew capacitance fanout} >> $file
            report_checks -path_delay min -scenes $scene -group_path_count 5 -format end >> $file
        }
    }
    set_mode [lindex $modes 0]
    report_tns >> $file
    report_wns >> $file
    report_worst_slack -min >> $file
    report_check_types -max_slew -max_capacitance -max_fanout >> $file
}

# Figures for the run table, one name and value a line; slack only once placed
# With clocked set, hold slack, hold TNS and the mean clock arrival of every
# scene follow, for the stages after the clock tree.
proc stage_figures {name {timed 1} {clocked 0}} {
    global reports modes corners
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set figures [open $reports/$name.figures w]
    puts $figures [format "core_area_um2 %.0f" $core_area]
    puts $figures "cells $cells"
    puts $figures [format "cell_area_um2 %.0f" $cell_area]
    puts $figures [format "macro_area_um2 %.0f" $macro_area]
    puts $figures [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    if {$timed} {
        foreach {mode sdc} $modes {
            set_mode $mode
            foreach corner $corners {
                set scene ${mode}_$corner
                puts $figures [format "setup_slack_%s_ns %.3f" $scene [worst_slack -max -scene $scene]]
                puts $figures [format "setup_tns_%s_ns %.3f" $scene [total_negative_slack -max -scene $scene]]
            }
        }
        set_mode [lindex $modes 0]
    }
    if {$clocked} {
        foreach {mode sdc} $modes {
            foreach corner $corners {
                set scene ${mode}_$corner
                puts $figures [format "hold_slack_%s_ns %.3f" $scene [worst_slack -min -scene $scene]]
                puts $figures [format "hold_tns_%s_ns %.3f" $scene [total_negative_slack -min -scene $scene]]
                puts $figures [format "clock_arrival_%s_ns %.3f" $scene [mean_clock_arrival core_clk $scene]]
            }
        }
    }
    close $figures
}

# Setup repair with the port buffers held
# The repair's unbuffer move takes the buffer off a port whose path is short
# of slack (the top's scan_in[0] lost its buffer at global route), and every
# port must keep one. The buffers are held for the setup repair alone, so the
# limit and hold repairs still size them.
proc repair_setup {args} {
    set held {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell ne "" && ![$inst isDoNotTouch] && [get_property $cell is_buffer]} {
                lappend held $inst
            }
        }
    }
    puts "repair_setup: [llength $held] port buffers held"
    foreach inst $held { $inst setDoNotTouch 1 }
    repair_timing -setup {*}$args
    foreach inst $held { $inst setDoNotTouch 0 }
}
