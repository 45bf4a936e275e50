# sic_lane views for the top: one corner's timing model, and the abstract with the typical one

source [file join [file dirname [info script]] setup.tcl]

# One corner a session
# With several corners loaded, every model would get the slow corner's clock
# to output times, which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set views $results/views
file mkdir $views

read_db $results/final.odb
kit_read [list $corner] $macros 0

# Constraints of the model
# The functional SDC, less its port driving cells, which the model would add
# to every arc from the clock port, and less the case analysis on the scan
# enable, which would leave the scan arcs out of the model.
set file [open $constraints/sic_lane_func.sdc]
set lines [split [read $file] \n]
close $file
set file [open $views/sic_lane_model.sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_case_analysis)\M}] \n]
close $file
set clock_tree_built 1
read_sdc $views/sic_lane_model.sdc
read_spef [stage_corner_spef $results/final.spef $corner]

write_timing_model -library_name sic_lane_$corner -cell_name $design $views/${design}_$corner.lib

# Abstract
# Metal1 to Metal5 are closed over the lane. The supply pins are the
# TopMetal1 straps, which the top joins from TopMetal2. The antenna values
# that the writer gives count only the metal on a pin's own layer, so
# scripts/antenna_lef.py replaces them in the abstract that the top reads.
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views/${design}_abstract.lef
}
