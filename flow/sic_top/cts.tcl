# sic_top clock tree: gates at the root, banks clocked early, lanes balanced, repair

source [file join [file dirname [info script]] setup.tcl]

stage_open place
set block [ord::get_db_block]

# Band regions
# They steered global placement, and their cells now stand in them. A repair
# buffer joins the group of the cell that drives its net, so legalizing would
# pull buffers placed far down a long wire back into that cell's region. The
# groups are dissolved for the rest of the flow.
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

# Clock root
# clk comes down the channel between lanes 0 and 1 from the middle of the north
# edge. The root is on the die's centre line, halfway across the north band
# between the north bank row and those two lanes.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set half_height [expr {([$core yMin] + [$core yMax]) / 2}]
set bank_top [$core yMin]
foreach cell [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] {
    set box [[$block findInst [get_full_name $cell]] getBBox]
    if {[$box yMin] > $half_height} { set bank_top [expr {max($bank_top, [$box yMax])}] }
}
set lane_bottom [$core yMax]
foreach cell [get_cells -filter "ref_name == sic_lane"] {
    set box [[$block findInst [get_full_name $cell]] getBBox]
    if {[$box yMin] > $half_height} { set lane_bottom [expr {min($lane_bottom, [$box yMin])}] }
}
set root_y [expr {($bank_top + $lane_bottom) / 2}]
puts [format "cts: root at %.1f %.1f" [ord::dbu_to_microns $middle] [ord::dbu_to_microns $root_y]]

# Lane and bank clock gates beside the root
# Gates of the north lanes and banks take the row above the root, those of the
# south ones the row below, each row ordered west to east like the branches
# that leave it. They are legalized and then fixed, so that the tree builder
# starts every gated branch at the root.
set gates {}
foreach cell [get_cells {u_lane_clock_gate*.u_cell u_dp.u_bank*.u_gate.u_cell}] {
    set name [get_full_name $cell]
    if {[regexp {u_lane_clock_gate(\d+)} $name -> lane]} {
        set target [$block findInst u_lane$lane]
    } elseif {[regexp {u_bank(\d+)} $name -> bank]} {
        set target [$block findInst u_dp.u_bank$bank.u_ram.u_macro]
    }
    set box [$target getBBox]
    set side [expr {[$box yMin] > $half_height ? "north" : "south"}]
    lappend gates [list [$block findInst $name] $side [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set gate_pitch [ord::microns_to_dbu 12.0]
set row_pitch [ord::microns_to_dbu 7.56]
foreach side {north south} {
    set row [lsort -integer -index 2 [lsearch -all -inline -index 1 $gates $side]]
    set y [expr {$side eq "north" ? $root_y + $row_pitch : $root_y - $row_pitch}]
    set x [expr {$middle - ([llength $row] - 1) * $gate_pitch / 2}]
    foreach gate $row {
        set inst [lindex $gate 0]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + $gate_pitch}]
    }
}
detailed_placement
foreach gate $gates {
    [lindex $gate 0] setPlacementStatus FIRM
}

# Bank clock pins off the tree
# The tree builder would balance the banks' clock pins with the registers.
# They are taken off here and hung on their own bank's tree once it stands.
set bank_clocks {}
foreach cell [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] {
    set inst [$block findInst [get_full_name $cell]]
    set pins {}
    foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        set net [$iterm getNet]
        $iterm disconnect
        lappend pins $iterm
    }
    lappend bank_clocks [list $inst $net $pins]
}

# Clock tree
# The kit's cells allow a fanout of 8, clock nets included. The lanes' views
# carry their internal insertion delay, which the builder counts at their
# clock pins. The skew bound keeps the builder from spending skew on data
# paths, which would move the port registers off the mean arrival. Buffers
# alone keep every net of the tree upright, so that the banks' macros can
# hang on any of them.
# The trunks get no wider spacing. With the default rule on their upper
# levels, global routing sent trunks round the crowded bands and over the
# banks, and a lane's clock pin or the residual buffers' gated branch came up
# to 2.1 ns later than placed, against 0.4 to 0.6 ns for the rest. The
# clusters at the leaves span 100 um at most, because the gates among their
# registers otherwise shared leaf nets over a millimetre long.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 100 -max_skew 0.2 -apply_ndr none \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
report_cts -out_file $reports/cts_tree.rpt
set clock_tree_built 1
estimate_parasitics -placement

# Arrival of the rising clock at a pin, midway between early and late; empty
# where the pin sees the clock inverted
proc clock_arrival {pin scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 4 $pin
    }
    if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Banks clocked early
# Each bank's macro takes its clock ahead of its pipeline registers, which
# gives the 6.56 ns read from E3 to E4 that much more time. The pins hang on
# a net of the bank's own gated tree, the one whose wire passes within 100 um
# of the pins with an arrival at the slow corner nearest 0.5 ns before the
# registers' mean, less a buffer. The buffer stands beside the pins, because
# the trunks that reach the bank are long and their edges too slow for the
# macro's clock pins. Below the trunk a bank's tree is only some 0.35 ns
# deep, so the lead comes out smaller than aimed at; the report gives each.
# The gated branch stops the macro when the bank sleeps, and the shared path
# keeps the derates between macro and registers small.
set bank_lead 0.5
set tap_buffer sg13g2_buf_8
set tap_delay 0.15
set tap_reach [ord::microns_to_dbu 100.0]
set file [open $reports/cts_bank_clocks.rpt w]
foreach entry $bank_clocks {
    lassign $entry macro gated pins
    set name [$macro getName]
    set pin_x 0
    set pin_y 0
    foreach iterm $pins {
        set box [$iterm getBBox]
        incr pin_x [expr {([$box xMin] + [$box xMax]) / 4}]
        incr pin_y [expr {([$box yMin] + [$box yMax]) / 4}]
    }

    # The bank's tree, from its gate down to the registers
    set registers {}
    set candidates {}
    set nets [list $gated]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend loads $iterm
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                lappend registers [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            } elseif {![$master isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
        if {[llength $loads] > 7} continue
        foreach iterm $loads {
            set box [$iterm getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
            if {$distance > $tap_reach} continue
            set arrival [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] func_slow]
            if {$arrival ne ""} { lappend candidates [list $net $arrival] }
        }
    }
    set registers_mean [mean [lmap pin $registers { clock_arrival $pin func_slow }]]
    set target [expr {$registers_mean - $bank_lead - $tap_delay}]
    set best ""
    foreach candidate $candidates {
        lassign $candidate net arrival
        set gap [expr {abs($arrival - $target)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "cts: no net of the tree of $name passes within reach of its clock pins" }

    foreach iterm $pins {
        $iterm connect $best
    }
    set bank [regsub {\.u_ram\.u_macro$} $name {}]
    insert_buffer -buffer_cell $tap_buffer -load_pins [get_pins [list $name/A_CLK $name/B_CLK]] \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name ${bank}_macro_clock -net_name ${bank}_macro_clock
    estimate_parasitics -placement
    set macro_arrival [clock_arrival [get_pins $name/A_CLK] func_slow]
    puts $file [format "%s: registers %.3f ns, macro %.3f ns, lead %.3f ns, on %s" \
                    $name $registers_mean $macro_arrival [expr {$registers_mean - $macro_arrival}] [$best getName]]
}
close $file

# Port budgets against the built tree
# The SDC gives port delays from the registers' mean clock arrival only once
# the tree stands, so it is read again.
foreach {mode sdc} $modes {
    read_sdc -mode $mode $sdc
}
set_mode [lindex $modes 0]
estimate_parasitics -placement

# Repair
# The scan enable is held by case analysis in both modes and keeps its buffer
# tree only through -case_ports. Hold is repaired at both corners with 0.1 ns
# in hand for extraction and the banks' inputs, which need most of the delay
# cells: a macro input holds for 0.85 ns after the clock at the slow corner,
# and the macros sample ahead of the registers that feed them.
repair_design -case_ports
repair_setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
repair_setup -skip_pin_swap
detailed_placement
check_placement
estimate_parasitics -placement

# Reports
file delete $reports/cts_clock.rpt
foreach corner $corners {
    report_clock_latency -include_internal_latency -scenes func_$corner >> $reports/cts_clock.rpt
    report_clock_skew -scenes func_$corner >> $reports/cts_clock.rpt
    report_clock_skew -hold -scenes func_$corner >> $reports/cts_clock.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt

stage_figures cts 1 1
stage_report cts
stage_save cts
