# sic_lane ECO: repair on the extracted routes of the routed lane

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/eco.tcl

set clock_tree_built 1
stage_open route

proc lane_failures {} {
    with_output_to_variable limits {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    if {[regexp VIOLATED $limits]} { return [list "slew or load limits"] }
    return {}
}

proc lane_edits {round} {
    repair_design
}

eco_stage {} lane_failures lane_edits repair_design
