# sic_top floorplan: outline, banks, lanes, channels, pins and scan flops

source [file join [file dirname [info script]] setup.tcl]

kit_read $corners $macros
foreach file $block_lef {
    read_lef $file
}
foreach corner $corners {
    foreach file [dict get $block_liberty $corner] {
        read_liberty $file
    }
}
read_verilog $results/synth.v
link_design $design
stage_constraints

# Sizes of the banks and of the lane abstract
set block [ord::get_db_block]
set db [ord::get_db]
set bank_master [$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set lane_master [$db findMaster sic_lane]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
foreach lib [$db getLibs] {
    set site [$lib findSite $kit_site]
    if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Outline
# Across: the four bank columns with channels between and beside them, or the
# two lanes with the gap between them and a corner of logic beside each,
# whichever is wider. Up: a lane, a band and a bank row on each side of the gap
# between the rows.
set bank_block [expr {4 * $bank_width + 3 * $column_channel + 2 * $side_channel}]
set core_width [expr {max($bank_block, 2 * $lane_width + $lane_gap + 2 * $corner_width)}]
# Three rows more leave room for putting the banks on the row grid.
set core_height [expr {2 * ($lane_height + $band + $bank_height) + $row_gap + 3 * $row_height}]
set left [expr {ceil($core_margin / $site_width) * $site_width}]
set bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set right [expr {$left + ceil($core_width / $site_width) * $site_width}]
set top [expr {$bottom + ceil($core_height / $row_height) * $row_height}]
initialize_floorplan -site $kit_site -die_area [list 0 0 [expr {$right + $left}] [expr {$top + $bottom}]] \
    -core_area [list $left $bottom $right $top]
kit_tracks
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

set middle [expr {($left + $right) / 2}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, lane %.2f x %.2f um" \
          [expr {$right + $left}] [expr {$top + $bottom}] [expr {$right - $left}] [expr {$top - $bottom}] \
          $lane_width $lane_height]

# Macro corners go onto the cell grid, so that rows end cleanly beside them.
# Rounding up keeps every band at least as wide as set.
proc snap {value step origin {direction ceil}} {
    set steps [expr {round(($value - $origin) / $step * 1000.0) / 1000.0}]
    expr {$origin + [tcl::mathfunc::$direction $steps] * $step}
}

# Heights of the south lanes, the bank rows and the north lanes, which stand
# on the core's south and north edges
set south_lane_y $bottom
set south_bank_y [snap [expr {$south_lane_y + $lane_height + $band}] $row_height $bottom]
set north_bank_y [snap [expr {$south_bank_y + $bank_height + $row_gap}] $row_height $bottom]
set north_lane_y [expr {$top - $lane_height}]

# Bank columns stand a whole number of sites apart, rounded down, so that no
# channel between them grows beyond its width when the banks go on the grid.
set bank_pitch [expr {floor(($bank_width + $column_channel) / $site_width) * $site_width}]

# Banks
# Bank N sits in column N mod 4. Banks 0 to 3 form the north row, mirrored so
# that their pins face north, and banks 4 to 7 the south row with pins facing
# south, so both rows turn their pins to their band.
foreach inst [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] {
    set name [get_full_name $inst]
    if {![regexp {u_bank(\d+)} $name -> bank]} { error "floorplan: no bank number in $name" }
    set x [expr {[snap [expr {$left + $side_channel}] $site_width $left] + ($bank % 4) * $bank_pitch}]
    if {$bank < 4} {
        set y $north_bank_y
        set orientation MX
    } else {
        set y $south_bank_y
        set orientation R0
    }
    place_macro -macro_name $name -orientation $orientation -exact -location [list $x $y]
}

# Lanes
# Lanes 0 and 1 stand north of the north band, lanes 2 and 3 south of the south
# band, mirrored so that the pin edge of every lane faces its band. The even
# lanes take the west side of the gap between them, the odd ones the east side,
# rounded down so that the gap stays within its width.
foreach inst [get_cells -filter "ref_name == sic_lane"] {
    set name [get_full_name $inst]
    if {![regexp {u_lane(\d+)} $name -> lane]} { error "floorplan: no lane number in $name" }
    if {$lane % 2 == 0} {
        set x [snap [expr {$middle - $lane_gap / 2 - $lane_width}] $site_width $left]
    } else {
        set x [snap [expr {$middle + $lane_gap / 2}] $site_width $left floor]
    }
    if {$lane < 2} {
        set y $north_lane_y
        set orientation R0
    } else {
        set y $south_lane_y
        set orientation MX
    }
    place_macro -macro_name $name -orientation $orientation -exact -location [list $x $y]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Gaps between the lanes
# Both are plain channels without rows. The north one carries the clock,
# resets, scan and APB wires from the pins down to the north band.
set gap_west [ord::microns_to_dbu [expr {$middle - $lane_gap / 2 - 1.0}]]
set gap_east [ord::microns_to_dbu [expr {$middle + $lane_gap / 2 + 1.0}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $gap_west && [$box xMax] <= $gap_east} {
        odb::dbRow_destroy $row
    }
}

# Bank block
# The gap between the bank rows and the channels beside the banks keep no rows:
# they carry the grid and the crossbar and stream wires between the two bands,
# on Metal2 and Metal4 up and down.
set block_bottom [ord::microns_to_dbu $south_bank_y]
set block_top [ord::microns_to_dbu [expr {$north_bank_y + $bank_height}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $block_bottom && [$box yMin] < $block_top} {
        odb::dbRow_destroy $row
    }
}

# Pins
# Chip integration holds the pins of the released top, so each pin takes the
# shape, layer and place that the released interface gives it. They were first
# placed by region: segment streams to the west, detector, decoder and
# despreader ports to the east, and clocks, resets, scan and APB at the middle
# of the north edge, down the gap between lanes 0 and 1.
proc released_pins {file} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set text [read [set channel [open $file]]]
    close $channel
    set start [string first "\nPINS " $text]
    set end [string first "\nEND PINS" $text]
    if {$start < 0 || $end < 0} {
        error "floorplan: no PINS section in $file"
    }
    set placed 0
    foreach statement [split [string range $text [string first ";" $text $start]+1 $end] ";"] {
        if {![regexp {^\s*-\s+(\S+)} $statement -> name]} continue
        # supply pins come with the grid
        if {[regexp {\+\s*SPECIAL\M} $statement]} continue
        if {![regexp {\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} \
                  $statement -> layer_name x1 y1 x2 y2]
            || ![regexp {\+\s*(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> status x y orient]} {
            error "floorplan: pin $name in $file not read"
        }
        set bterm [$block findBTerm $name]
        set layer [$tech findLayer $layer_name]
        if {$bterm eq "NULL" || $layer eq "NULL"} {
            error "floorplan: pin $name or layer $layer_name of $file is not in the design"
        }
        switch $orient {
            N { set box [list $x1 $y1 $x2 $y2] }
            S { set box [list [expr {-$x2}] [expr {-$y2}] [expr {-$x1}] [expr {-$y1}]] }
            E { set box [list $y1 [expr {-$x2}] $y2 [expr {-$x1}]] }
            W { set box [list [expr {-$y2}] $x1 [expr {-$y1}] $x2] }
            default { error "floorplan: pin $name has orientation $orient" }
        }
        lassign $box left bottom right top
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
        $pin setPlacementStatus $status
        incr placed
    }
    set missing {}
    foreach bterm [$block getBTerms] {
        if {![llength [$bterm getBPins]] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        error "floorplan: [llength $missing] ports have no pin in $file, first [lindex $missing 0]"
    }
    puts "floorplan: $placed pins placed as in $file"
}
released_pins $released_interface

# Scan flops
scan_swap $scan_twins scan_en

# Band regions
# Each band holds the pipelines of its four banks in the part along the bank
# row, each over its own bank, so the stages from the request register to the
# write and the bank's arbiter copy stay at the bank's pins. The part along the
# lanes holds each lane's queue, with its arbiter copy, right across from the
# lane's update pins, so the wire from the lane's output register stays within
# the lane's port budget. The regions let other cells in. They are set after
# the scan swap, which puts new instances in place of the flops, and the bank
# clock gates stay out, as they sit at the clock root.
proc band_region {name box pattern} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    set group [odb::dbGroup_create $region $name]

    set members [dict create]
    foreach cell [get_cells $pattern] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] isBlock] || [string match *.u_gate.* [$inst getName]]} continue
        dict set members $inst 1
    }
    set registers [dict size $members]

    # The gates that feed only the group's registers, through any depth, join
    # it too. Without them the registers pile up at the region's edge, and the
    # nets between them and their gates crowd the gcells there. A gate that
    # reads a register of elsewhere, such as another lane's head, stays free,
    # so that the placer can put it between the two.
    set frontier [dict keys $members]
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver [$other getInst] }
                }
                if {$driver eq "" || [dict exists $members $driver]} continue
                set master [$driver getMaster]
                if {[$master isBlock] || [$master isSequential]} continue
                set inside 1
                foreach input [$driver getITerms] {
                    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                    if {[llength [[$input getNet] getBTerms]]} { set inside 0 }
                    foreach source [[$input getNet] getITerms] {
                        set source_master [[$source getInst] getMaster]
                        if {[$source isOutputSignal] && [$source_master isSequential] && ![$source_master isBlock]
                            && ![dict exists $members [$source getInst]]} {
                            set inside 0
                        }
                    }
                }
                foreach output [$driver getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    if {[llength [[$output getNet] getBTerms]]} { set inside 0 }
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} { set inside 0 }
                    }
                }
                if {$inside} {
                    dict set members $driver 1
                    lappend next $driver
                }
            }
        }
        set frontier $next
    }

    foreach inst [dict keys $members] {
        $group addInst $inst
    }
    puts [format "floorplan: region %s, %d registers and %d gates in %s" \
              $name $registers [expr {[dict size $members] - $registers}] [lmap value $box {format %.1f $value}]]
}

foreach inst [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] {
    set name [get_full_name $inst]
    regexp {u_bank(\d+)} $name -> bank
    set box [[$block findInst $name] getBBox]
    set center [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set west [snap [expr {$center - $bank_region_width / 2}] $site_width $left]
    set east [expr {$west + $bank_region_width}]
    if {$bank < 4} {
        set edge [expr {$north_bank_y + $bank_height}]
        band_region bank$bank [list $west $edge $east [expr {$edge + $bank_depth}]] "u_dp.u_bank$bank.*"
    } else {
        band_region bank$bank [list $west [expr {$south_bank_y - $bank_depth}] $east $south_bank_y] "u_dp.u_bank$bank.*"
    }
}

foreach inst [get_cells -filter "ref_name == sic_lane"] {
    set name [get_full_name $inst]
    regexp {u_lane(\d+)} $name -> lane
    set pins_west 1e9
    set pins_east -1e9
    foreach iterm [[$block findInst $name] getITerms] {
        if {![string match {upd_*} [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set pins_west [expr {min($pins_west, [$box xMin])}]
        set pins_east [expr {max($pins_east, [$box xMax])}]
    }
    set center [ord::dbu_to_microns [expr {($pins_west + $pins_east) / 2}]]
    set west [snap [expr {$center - $queue_width / 2}] $site_width $left]
    set east [expr {$west + $queue_width}]
    if {$lane < 2} {
        set box [list $west [expr {$north_bank_y + $bank_height + $bank_depth}] $east $north_lane_y]
    } else {
        set box [list $west [expr {$south_lane_y + $lane_height}] $east [expr {$south_bank_y - $bank_depth}]]
    }
    band_region queue$lane $box "u_dp.g_lane\\\[$lane\\\].u_queue.*"
}

stage_figures floorplan 0
stage_save floorplan
