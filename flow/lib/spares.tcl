# Spare cells for metal-only fixes
#
# A fix after the base layers are frozen may only rewire, so each level keeps
# clusters of spare gates and flops spread over its standard-cell area. The
# clusters follow the registers: their centres are a k-means of the register
# locations after global placement, and more are added where a register is
# still too far from every centre, up to the top share. Each cluster sits on
# the register nearest its centre, which is always in the rows. Inputs are
# tied low through tie cells of the cluster's own and outputs stay open.

# Cluster: name, cell and count of each kind
set spare_mix {
    inv   sg13g2_inv_2    2
    buf   sg13g2_buf_2    1
    nand2 sg13g2_nand2_1  2
    nor2  sg13g2_nor2_1   2
    a21oi sg13g2_a21oi_1  1
    o21ai sg13g2_o21ai_1  1
    mux2  sg13g2_mux2_1   1
    xnor2 sg13g2_xnor2_1  1
    dfrbp sg13g2_dfrbp_1  2
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 7

proc spare_is_register {inst} {
    expr {[string match sg13g2_*df* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

proc spare_cluster_size {} {
    global spare_mix
    set size 0
    foreach {kind cell count} $spare_mix { incr size $count }
    return $size
}

# Index of the nearest centre to each point, and its distance
proc spare_nearest {points centres} {
    set nearest {}
    foreach p $points {
        lassign $p x y
        set best -1
        set best_d 1e30
        set index 0
        foreach c $centres {
            lassign $c cx cy
            set d [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
            if {$d < $best_d} {
                set best_d $d
                set best $index
            }
            incr index
        }
        lappend nearest [list $best [expr {sqrt($best_d)}]]
    }
    return $nearest
}

proc spare_lloyd {points centres rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set sums [lrepeat [llength $centres] {0.0 0.0 0}]
        foreach p $points n [spare_nearest $points $centres] {
            set index [lindex $n 0]
            lassign [lindex $sums $index] sx sy count
            lset sums $index [list [expr {$sx + [lindex $p 0]}] [expr {$sy + [lindex $p 1]}] [incr count]]
        }
        set moved {}
        foreach c $centres s $sums {
            lassign $s sx sy count
            if {$count} {
                lappend moved [list [expr {$sx / $count}] [expr {$sy / $count}]]
            } else {
                lappend moved $c
            }
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    return $centres
}

# Distance from each register to its nearest centre, updated by one more centre
proc spare_reach {points reach centre} {
    lassign $centre cx cy
    set updated {}
    foreach p $points d $reach {
        lassign $p x y
        lappend updated [expr {min($d, hypot($x - $cx, $y - $cy))}]
    }
    return $updated
}

proc spare_farthest {reach} {
    set far 0
    set index 0
    foreach d $reach {
        if {$d > [lindex $reach $far]} { set far $index }
        incr index
    }
    return $far
}

# Cluster centres: a share of the logic cells, each register within reach
proc spare_centres {points clusters most reach} {
    # seeds: the register nearest the mean, then each farthest register in turn
    set mx 0.0
    set my 0.0
    foreach p $points {
        set mx [expr {$mx + [lindex $p 0]}]
        set my [expr {$my + [lindex $p 1]}]
    }
    set mean [list [expr {$mx / [llength $points]}] [expr {$my / [llength $points]}]]
    set first [lindex $points [lindex [lindex [spare_nearest [list $mean] $points] 0] 0]]
    set centres [list $first]
    set distance [spare_reach $points [lrepeat [llength $points] 1e30] $first]
    while {[llength $centres] < $clusters} {
        set next [lindex $points [spare_farthest $distance]]
        lappend centres $next
        set distance [spare_reach $points $distance $next]
    }
    set centres [spare_lloyd $points $centres 30]

    # registers still out of reach get a cluster of their own, up to the top share
    set distance [lrepeat [llength $points] 1e30]
    foreach centre $centres {
        set distance [spare_reach $points $distance $centre]
    }
    while {[llength $centres] < $most} {
        set far [spare_farthest $distance]
        if {[lindex $distance $far] <= $reach} break
        lappend centres [lindex $points $far]
        set distance [spare_reach $points $distance [lindex $points $far]]
    }
    return $centres
}

# Free gaps of every row of a legal placement: row, left and right edge
proc spare_gaps {} {
    set block [ord::get_db_block]
    set rows [$block getRows]
    set taken [lrepeat [llength $rows] {}]
    set bottoms {}
    foreach row $rows {
        lappend bottoms [[$row getBBox] yMin]
    }
    set height [[lindex $rows 0] getBBox]
    set height [expr {[$height yMax] - [$height yMin]}]
    set order [lsort -integer -indices $bottoms]
    set sorted_bottoms [lmap i $order { lindex $bottoms $i }]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
        set box [$inst getBBox]
        # rows whose band the cell covers
        set first [lsearch -sorted -integer -bisect $sorted_bottoms [expr {[$box yMin] - $height + 1}]]
        for {set k [expr {max(0, $first)}]} {$k < [llength $order]} {incr k} {
            set bottom [lindex $sorted_bottoms $k]
            if {$bottom >= [$box yMax]} break
            if {$bottom + $height <= [$box yMin]} continue
            set r [lindex $order $k]
            lset taken $r [linsert [lindex $taken $r] end [list [$box xMin] [$box xMax]]]
        }
    }
    set gaps {}
    foreach row $rows used $taken {
        set box [$row getBBox]
        set x [$box xMin]
        foreach span [lsort -integer -index 0 $used] {
            lassign $span left right
            if {$left > $x} { lappend gaps [list $row $x [expr {min($left, [$box xMax])}]] }
            set x [expr {max($x, $right)}]
        }
        if {$x < [$box xMax]} { lappend gaps [list $row $x [$box xMax]] }
    }
    return $gaps
}

# Put a cell into the free gap nearest a point, on the row's sites
proc spare_put {inst gaps_name x y} {
    upvar 1 $gaps_name gaps
    set width [[$inst getMaster] getWidth]
    set best -1
    set best_d 1e30
    set index 0
    foreach gap $gaps {
        lassign $gap row left right
        if {$right - $left >= $width} {
            set site [[$row getSite] getWidth]
            set origin [[$row getBBox] xMin]
            set cx [expr {min(max($x - $width / 2, $left), $right - $width)}]
            set cx [expr {$origin + (($cx - $origin + $site - 1) / $site) * $site}]
            if {$cx + $width <= $right} {
                set cy [[$row getBBox] yMin]
                set d [expr {abs($cx + $width / 2 - $x) + abs($cy - $y)}]
                if {$d < $best_d} {
                    set best_d $d
                    set best $index
                    set best_x $cx
                }
            }
        }
        incr index
    }
    if {$best < 0} { error "spares: no room for [$inst getName]" }
    lassign [lindex $gaps $best] row left right
    $inst setOrient [$row getOrient]
    $inst setLocation $best_x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    set rest {}
    if {$best_x > $left} { lappend rest [list $row $left $best_x] }
    if {$best_x + $width < $right} { lappend rest [list $row [expr {$best_x + $width}] $right] }
    set gaps [lreplace $gaps $best $best {*}$rest]
}

# Insert the clusters
# share and most are the target and top shares of the logic cells; reach is
# the distance in microns that a centre may be from any register, which
# leaves room for the cluster's own width inside the 150 um of the rule.
# The placement must be legal: each cell goes into the free gap nearest its
# cluster's site, so the cluster stays together where the rows are full.
proc spare_insert {share most reach plan} {
    global spare_mix spare_tie spare_tie_fanout
    set db [ord::get_db]
    set block [ord::get_db_block]
    set logic 0
    set points {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        incr logic
        if {[spare_is_register $inst]} {
            set box [$inst getBBox]
            lappend points [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    set size [spare_cluster_size]
    set clusters [expr {max(1, round($share * $logic / $size))}]
    set most_clusters [expr {max($clusters, int($most * $logic / $size))}]
    set centres [spare_centres $points $clusters $most_clusters $reach]

    # clusters sit on the register nearest their centre, ordered by location
    set sites {}
    foreach n [spare_nearest $centres $points] {
        lappend sites [lindex $points [lindex $n 0]]
    }
    set sites [lsort -real -index 0 [lsort -real -index 1 $sites]]

    # only gaps near some site are kept, which keeps the search short
    set gaps {}
    set margin [ord::microns_to_dbu 200.0]
    foreach gap [spare_gaps] {
        lassign $gap row left right
        set bottom [[$row getBBox] yMin]
        foreach site $sites {
            lassign $site x y
            set x [ord::microns_to_dbu $x]
            set y [ord::microns_to_dbu $y]
            if {abs($bottom - $y) < $margin && $right > $x - $margin && $left < $x + $margin} {
                lappend gaps $gap
                break
            }
        }
    }

    set file [open $plan w]
    puts $file "cluster\tx_um\ty_um\tcells"
    set index 0
    set near [ord::microns_to_dbu 100.0]
    foreach site $sites {
        set name [format c%02d $index]
        lassign $site x y
        set sx [ord::microns_to_dbu $x]
        set sy [ord::microns_to_dbu $y]
        # the gaps near this site, handed back once the cluster is in
        set local {}
        set others {}
        foreach gap $gaps {
            lassign $gap row left right
            if {abs([[$row getBBox] yMin] - $sy) < $near && $right > $sx - $near && $left < $sx + $near} {
                lappend local $gap
            } else {
                lappend others $gap
            }
        }
        set cells {}
        set pins {}
        foreach {kind cell count} $spare_mix {
            set master [$db findMaster $cell]
            for {set n 0} {$n < $count} {incr n} {
                set inst [odb::dbInst_create $block $master spare_${name}_$kind$n]
                spare_put $inst local $sx $sy
                lappend cells $inst
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { lappend pins $iterm }
                }
            }
        }
        # ties, each driving a few inputs
        set tie_master [$db findMaster $spare_tie]
        set ties 0
        for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
            set tie [odb::dbInst_create $block $tie_master spare_${name}_tie$ties]
            spare_put $tie local $sx $sy
            set net [odb::dbNet_create $block spare_${name}_lo$ties]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $net }
            }
            foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            lappend cells $tie
            incr ties
        }
        # Gates and ties keep their place and size. Flops stay free, as the
        # clock tree builder stops on a register that it may not touch.
        foreach inst $cells {
            if {![string match *_dfrbp* [$inst getName]]} { $inst setDoNotTouch 1 }
        }
        puts $file [format "%s\t%.2f\t%.2f\t%s" $name $x $y [join [lmap inst $cells { $inst getName }] ,]]
        set gaps [concat $others $local]
        incr index
    }
    close $file
    global_connect
    puts [format "spares: %d clusters of %d cells, %.2f%% of %d logic cells" \
              $index $size [expr {100.0 * $index * $size / $logic}] $logic]
}
