# Detailed routes with their antenna repair
#
# On global routes the antenna repair leaves to the detailed routes what a
# metal bridge can cure. Whatever still breaks a rule once they are done is
# repaired on them, by bridges and, where those can't serve, by diodes, and
# the router then finishes the touched nets. Decap and fill come out for the
# diodes and go back before the routes are finished.

proc route_markers {file} {
    set count 0
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[string match {violation type:*} $line]} { incr count }
    }
    close $in
    return $count
}

proc route_details {name} {
    global signal_layers reports
    set layers [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]]
    fill_rows
    detailed_route {*}$layers -output_drc $reports/${name}_drc.rpt
    for {set round 1} {$round <= 2} {incr round} {
        set antennas [check_antennas]
        set markers [route_markers $reports/${name}_drc.rpt]
        puts "route: detailed routes ($round) leave $markers router markers and $antennas antenna nets"
        if {!$antennas && !$markers} break
        if {$antennas} {
            remove_fillers
            repair_antennas sg13g2_antennanp -ratio_margin 20
            detailed_placement
            fill_rows
        }
        detailed_route {*}$layers -output_drc $reports/${name}_drc.rpt
    }
    check_antennas -report_file $reports/${name}_antennas.rpt
}
