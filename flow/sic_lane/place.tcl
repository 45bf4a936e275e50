# sic_lane placement: first global placement, scan stitching, placement with the chains

source [file join [file dirname [info script]] setup.tcl]

stage_open pdn

# First placement
set density 0.60
global_placement -timing_driven -density $density

# Scan chains
scan_stitch $scan_chains $scan_twins $scan_no_last $reports/scan_chains.txt

# Placement with the chains
global_placement -incremental -timing_driven -density $density
estimate_parasitics -placement
buffer_ports -inputs -outputs

# The scan enable is held by case analysis in one mode, and still needs its buffer tree.
repair_design -case_ports
repair_tie_fanout
detailed_placement

# Spares: 2.5% of the logic cells, up to 3% where a register is still far
spare_insert 0.025 0.03 120.0 $reports/spares.tsv
check_placement
estimate_parasitics -placement

stage_figures place
stage_report place
stage_save place
write_verilog $results/place.v
set passed [check_stage place {VDD VSS}]

# Netlist for the equivalence check
# The RTL ties the scan outputs low, so they come off this copy once the
# database is saved, and off the reference too.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $results/place_equiv.v

if {!$passed} {
    exit 1
}
