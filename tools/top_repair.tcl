# Repair settings of the layout tool for the top, sourced by flow/sic_top/repair.tcl
#
# The top's core has room to spare (the route stage's repair reported 180% of
# the cell area free), and its repairs stopped where one percent of the
# period cost 1.8% of area, with ends that missed still within reach. Area
# counts for little here, so the repair may spend up to 20% of area for 1% of
# the period, and it closes the ends within reach, not only the worst.
set_opt_config -area_per_period 20 -close_reachable 1
