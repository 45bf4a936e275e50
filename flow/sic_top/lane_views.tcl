# Early sic_lane views from its placed database, for the top until the lane's final views exist

source [file join [file dirname [info script]] .. sic_lane setup.tcl]

# One corner a session
# With several corners loaded, the model would take the slow corner's clock to
# output times at every corner and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
read_db $::env(LANE_PLACED)
kit_read [list $corner] $macros 0

# Model constraints
# The lane's functional SDC without its port driving cells, which the model
# would otherwise add to every arc from the clock port, and without the case
# analysis on the scan enable, so that the scan arcs stay in the model. The
# clock is ideal, as the placed lane has no tree yet.
set source [open $constraints/sic_lane_func.sdc]
set lines [split [read $source] \n]
close $source
set model_sdc $results/sic_lane_model.sdc
set file [open $model_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_case_analysis)\M}] \n]
close $file
read_sdc $model_sdc
kit_wire_rc
estimate_parasitics -placement

write_timing_model -library_name sic_lane_$corner -cell_name $design $results/${design}_$corner.lib

# Abstract
# Metal1 to Metal5 are closed over the lane, and its supply pins are the
# TopMetal1 straps, which the top joins from TopMetal2.
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
