# sic_lane power grid: Metal1 rails, Metal5 and TopMetal1 straps, pins on TopMetal1

source [file join [file dirname [info script]] setup.tcl]

stage_open floorplan

# Supplies
# The symbol stores' periphery (VDD!) and array (VDDARRAY!) both run from the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps join the rails through via stacks and are the lane's supply
# pins. The Metal5 straps lie midway between two rails (1.2 um wide at 1.29 um
# in 3.78 um rows), clear of the via stacks on the rails; a 1.5 um strap there
# came too close to them and left rails without a via.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 75.6 -offset 1.29 -spacing 36.6
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Symbol store grid
# Their supply pins are upright Metal4 bars, so Metal5 straps cross them and
# reach the TopMetal1 straps above.
define_pdn_grid -name stores -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist} -grid_over_boundary
add_pdn_stripe -grid stores -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid stores -layers {Metal4 Metal5}
add_pdn_connect -grid stores -layers {Metal5 TopMetal1}

pdngen

stage_figures pdn 0
stage_save pdn
