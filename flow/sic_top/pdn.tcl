# sic_top power grid: Metal1 rails, Metal5 and TopMetal1 straps, TopMetal2 supply pins

source [file join [file dirname [info script]] setup.tcl]

stage_open floorplan

# Supplies
# The banks' periphery (VDD!) and array (VDDARRAY!) both run from the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 straps bring the chip's supply in and are the top's supply pins.
# TopMetal1 straps join them to the rails through via stacks; over the lanes
# they stop at the lanes' own TopMetal1. Each set of TopMetal1 straps is a
# close pair, and the sets start half a pitch off the middle, so that the gap
# between the lanes keeps its TopMetal1 tracks for the wires from the north
# pins. The Metal5 straps lie midway between two rails, clear of the via stacks
# on the rails.
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set middle [expr {($left + [ord::dbu_to_microns [$core xMax]]) / 2}]
set strap_pitch 75.6
set strap_width 4.0
set strap_gap 4.0
set strap_offset [expr {fmod($middle - $left + $strap_pitch / 2, $strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 75.6 -offset 1.29 -spacing 36.6
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_gap \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Bank grid
# The banks' supply pins are upright Metal4 bars, so Metal5 straps cross them
# and reach the TopMetal1 straps above.
define_pdn_grid -name banks -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist} -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# Lane grid
# Each lane's supply pins are its TopMetal1 straps, joined to the TopMetal2
# straps that cross them.
define_pdn_grid -name lanes -macro -cells {sic_lane} -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen

stage_figures pdn 0
stage_save pdn
