# sic_top release 1.3: routes of the ECO's nets alone
#
# Every other net comes in as special wiring (scripts/def_held_nets.py), so
# the router takes its wires as fixed shapes and moves none of them.

source [file join [file dirname [info script]] .. sic_top setup.tcl]

foreach file [concat [kit_lef $macros] $block_lef] { read_lef $file }
read_def $::env(HELD_DEF)
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
set nets [llength [$block getNets]]

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.0
global_route -congestion_report_file $reports/eco_route_congestion.rpt

# No diode may be added, so the global routes' antenna repair may only
# bridge, and what is left goes to the detailed routes' own cure
repair_antennas -jumper_only
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -output_drc $reports/eco_drc.rpt
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]

# The router's last check also reads the held wires, whose special copies
# break grid and spacing rules that the wires themselves keep (sign-off
# checks the spliced layout), so only markers on a routed net count here
proc routed_markers {file} {
    global block
    set count 0
    set in [open $file]
    set text [read $in]
    close $in
    foreach violation [split [regsub -all {violation type:} $text \x01] \x01] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $violation] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} {
                incr count
                break
            }
        }
    }
    return $count
}
set markers [routed_markers $reports/eco_drc.rpt]
puts "eco: detailed routes leave $markers router markers on the routed nets and $antennas antenna nets"
if {$markers || $antennas} { error "eco: the routes are not clean, and no diode may be added" }

if {[llength [$block getInsts]] != $cells} {
    error "eco: the routes changed the cell count from $cells to [llength [$block getInsts]]"
}
write_def $::env(ROUTED_DEF)
