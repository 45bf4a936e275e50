# sic_lane routing: input diodes, global route with repair, decap and fill, detailed route

source [file join [file dirname [info script]] setup.tcl]

set clock_tree_built 1
stage_open cts
set block [ord::get_db_block]

# Diodes at the inputs
# The top brings wires of any length to the lane's inputs, and its checker
# sees the gates behind them only as far as the abstract tells. Each input
# net gets a diode at its pin, which covers whatever the top routes there.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$diode getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set inst [odb::dbInst_create $block $diode port_diode_$count]
    [$inst findITerm A] connect [$bterm getNet]
    $inst setLocation $x [$core yMin]
    $inst setPlacementStatus PLACED
    incr count
}
puts "route: $count diodes at the input pins"
detailed_placement
global_connect

# Global route
# Capacity is held back most on Metal2 and Metal3, which carry the cells'
# pin access, so the detailed router finds room there.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $reports/groute_congestion.rpt

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
global_connect
global_route

# Repair on global routes
# Only the nets that the repair touches are routed again, so the slack that
# it leaves is the slack that the detailed router starts from.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_setup -skip_pin_swap
repair_design
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
check_antennas -report_file $reports/groute_antennas.rpt

estimate_parasitics -global_routing
stage_figures groute 1 1
stage_report groute
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_limits.rpt
stage_save groute

# Decap, fill and detailed routes
route_details route

stage_figures route 0
stage_save route
