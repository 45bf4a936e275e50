# sic_top views for the chip: one corner's timing model, and the abstract with the typical one

source [file join [file dirname [info script]] setup.tcl]

# One corner a session
# With several corners loaded, every model would get the slow corner's clock
# to output times, which would hide hold misses at the chip.
set corner $::env(VIEW_CORNER)
set views $results/views
file mkdir $views

# The banks come from the kit's views and the lanes from their own views of
# the same corner, as in the top's stages. The database already holds every
# LEF, so only Liberty is read.
dict set block_liberty typ [list $lane_views/sic_lane_typ.lib]
read_db $results/final.odb
kit_read [list $corner] $macros 0
foreach file [dict get $block_liberty $corner] {
    read_liberty $file
}

# Sign-off's parasitics of this corner, already scaled to its capacitance
set spef $::env(TOP_SPEF)
if {![file exists $spef]} { error "views: no parasitics $spef" }
read_spef $spef

# Constraints of the model
# The functional SDC, less its port driving cells, which the model would add
# to every arc from a clock port, and less the case analysis on the scan
# enable and test mode, which would leave the scan arcs out of the model.
set file [open $flow_root/../constraints/sic_top_func.sdc]
set lines [split [read $file] \n]
close $file
set model_sdc $views/${design}_model_$corner.sdc
set file [open $model_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_case_analysis)\M}] \n]
close $file
set clock_tree_built 1
read_sdc $model_sdc
report_parasitic_annotation

# The model warns that it leaves out the exceptions with -to, which are those
# between apb_clk and core_clk. They bind only crossings between registers
# inside the top, and the model holds no such path.
write_timing_model -library_name sic_top_$corner -cell_name $design $views/${design}_$corner.lib

# Abstract
# Every layer up to TopMetal1 is closed over the top. The supply pins are the
# TopMetal2 straps, where the chip's grid joins. Its antenna values are
# replaced by scripts/antenna_lef.py, as in the lane.
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views/${design}_abstract.lef
}
