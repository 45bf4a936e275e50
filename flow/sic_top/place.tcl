# sic_top placement: the top's cells around the fixed banks and lanes

source [file join [file dirname [info script]] setup.tcl]

stage_open pdn

# Members of the band regions as the floorplan set them
# Repairs put their new buffers into the group of the cell that drove the net,
# and legalization would then drag a buffer placed far down a long wire back
# into that region, so only these members stay in the groups.
set region_members [dict create]
foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
        dict set region_members [$inst getName] 1
    }
}

proc region_members_only {} {
    global region_members
    foreach group [[ord::get_db_block] getGroups] {
        foreach inst [$group getInsts] {
            if {![dict exists $region_members [$inst getName]]} {
                $group removeInst $inst
            }
        }
    }
}

# First placement
# The rows outside the lanes are about a third full. A target density of 0.6
# keeps each block's logic near its pins and leaves room between the blocks
# for the clock tree and hold buffers.
set density 0.60
global_placement -timing_driven -density $density

# Scan chains
scan_stitch $scan_chains $scan_twins $scan_no_last $reports/scan_chains.txt

# Placement with the chains
global_placement -incremental -timing_driven -density $density

# Tie cells beside their loads
# Each tied pin gets a tie cell of its own before any repair. With the ties
# split after repair, one tie net to the banks' unused write data came out
# as a chain of 82 inverters and buffers, whose slew the timer never checks
# because it sees a constant there.
repair_tie_fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs

# The scan enable is held by case analysis in both modes, and still needs its buffer tree.
repair_design -case_ports

# Setup repair
repair_setup
region_members_only
detailed_placement

# Legalization moves the cells that the repair placed in rows already full,
# which lengthens a few of the long paths again, so they are repaired once
# more on the legal placement.
estimate_parasitics -placement
repair_setup
region_members_only
detailed_placement

# Spares: 2.5% of the logic cells, up to 3% where a register is still far
spare_insert 0.025 0.03 120.0 $reports/spares.tsv
check_placement
estimate_parasitics -placement

stage_figures place
stage_report place
stage_save place

if {![check_stage place {VDD VSS}]} {
    exit 1
}
