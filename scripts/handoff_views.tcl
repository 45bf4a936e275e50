# Views that the hand-off constraint sessions read, shared by the writer and the check

# Cell timing as sign-off reads it: the flow platform's copy of the cell
# library, whose pin capacitances differ a little from the kit's own copy,
# and the kit's SRAM views. With the kit's copy the helper picks another
# reference pin at five of nine clocks and corners.
proc timing_liberty {corner macros} {
    global kit_platform kit_cell_corners
    set files [lrange [kit_liberty $corner $macros] 1 end]
    return [linsert $files 0 $kit_platform/lib/[dict get $kit_cell_corners $corner].lib]
}

# LEF and one corner's Liberty of a level, the top with its lanes' views
proc read_timing_views {level corner} {
    global macros lane_views
    foreach file [kit_lef $macros] {
        read_lef $file
    }
    foreach file [timing_liberty $corner $macros] {
        read_liberty $file
    }
    if {$level eq "sic_top"} {
        read_lef $lane_views/sic_lane.lef
        read_liberty $lane_views/sic_lane_$corner.lib
    }
}
