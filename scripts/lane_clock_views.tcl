# Lane register clock: the estimate that the top's flow takes from the lane
# view, against the mean that flat timing measured at the slow corner.
# Environment: TOP_DB, TOP_SPEF (sign-off's slow parasitics of the top),
# FLAT_FIGURES (flat timing's slow figures), TABLE (output), RESULTS_DIR and
# REPORTS_DIR (scratch), LANE_VIEWS.

source [file dirname [info script]]/../flow/sic_top/setup.tcl

# The top with the lanes' slow views, as the routing and ECO stages see it
set corners {slow}
set clock_tree_built 1
read_db $::env(TOP_DB)
kit_read $corners $macros 0
foreach file [dict get $block_liberty slow] { read_liberty $file }
source [file dirname [info script]]/../flow/sic_top/repair.tcl
stage_constraints
read_spef -corner func_slow $::env(TOP_SPEF)

# Flat timing's mean register arrival in each lane
set file [open $::env(FLAT_FIGURES)]
set flat {}
foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)_clock_mean_ns\s+(-?[0-9.]+)$} $line -> lane mean]} { dict set flat $lane $mean }
}
close $file

set table [open $::env(TABLE) w]
puts $table "lane\tpin_ns\tinside_ns\tview_ns\tflat_ns\tlater_ns"
set latest ""
foreach cell [get_cells -filter "ref_name == sic_lane"] {
    set lane [get_full_name $cell]
    if {![dict exists $flat $lane]} { error "lane_clock_views: $::env(FLAT_FIGURES) has no clock mean for $lane" }
    lassign [lane_registers $lane] arrival insertion
    set view [expr {$arrival + $insertion}]
    set later [expr {[dict get $flat $lane] - $view}]
    puts $table [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $lane $arrival $insertion $view [dict get $flat $lane] $later]
    if {$latest eq "" || $later > $latest} { set latest $later }
}
close $table
if {$latest eq ""} { error "lane_clock_views: no lane in $::env(TOP_DB)" }
puts [format "FIGURE lane_clock_view_early_max_ns %.3f" $latest]
