# sic_top release 1.3: the clip flag and ID revision 02 in the metal and via
# layers, with the spare cells of the release 1.2 top
#
# The stage opens the base top's final database, takes spare cells by
# cluster, reconnects them and destroys the wires of the nets it touched,
# which route.tcl routes again. It adds, moves, removes and resizes no cell.

source [file join [file dirname [info script]] .. sic_top setup.tcl]

set clock_tree_built 1
read_db $::env(BASE_DB)
kit_read $corners $macros 0
foreach corner $corners {
    foreach file [dict get $block_liberty $corner] { read_liberty $file }
}
stage_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set base_cells [llength [$block getInsts]]

# The database escapes the brackets of bus bits in names
proc plain {name} {
    return [string map {\\[ [ \\] ]} $name]
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc inst_center {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Timing of the loop and the new paths, every scene of the functional mode
proc eco_timing {file {edited 1}} {
    global corners used
    set loop {}
    set rdata {}
    foreach cell [get_cells u_dp.u_bank*] {
        if {[regexp {\.sum\[\d+\]\$} [plain [get_full_name $cell]]]} { lappend loop $cell }
    }
    foreach cell [get_cells u_regs.apb_rdata*] {
        if {[regexp {\[[013]\]\$} [plain [get_full_name $cell]]]} { lappend rdata $cell }
    }
    set flags [lmap name [lsearch -all -inline [dict keys $used] *dfrbp*] { get_cells $name }]
    set out [open $file w]
    close $out
    foreach corner $corners {
        set scene func_$corner
        set groups [list "read-add-write loop" max $loop "read data 0, 1 and 3" max $rdata "read data 0, 1 and 3" min $rdata]
        if {$edited} {
            lappend groups "clip flags and STICKY.clip" max $flags "clip flags and STICKY.clip" min $flags
        }
        foreach {title delay to} $groups {
            set out [open $file a]
            puts $out "== $title, $delay, $scene"
            close $out
            report_checks -to $to -path_delay $delay -scenes $scene -format end -group_path_count 10 >> $file
            report_checks -to $to -path_delay $delay -scenes $scene -fields {slew capacitance fanout} -digits 3 >> $file
        }
    }
}

# Spares by cluster
# Instances are spare_cNN_KIND with a digit after the kind. A cluster's
# place is the mean of its cells.
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(c\d+)_([a-z0-9]+?)(\d)$} [$inst getName] -> cluster kind number]} {
        if {$kind eq "tie"} continue
        dict lappend clusters $cluster [list $kind $inst]
    }
}
set cluster_place [dict create]
dict for {cluster members} $clusters {
    set x 0.0
    set y 0.0
    foreach member $members {
        lassign [inst_center [lindex $member 1]] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    dict set cluster_place $cluster [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}
puts "eco: [dict size $clusters] spare clusters"

# The nearest cluster that still holds every kind asked for, counted with
# repeats (a list such as {nand2 nand2 inv})
proc nearest_cluster {place kinds} {
    global clusters cluster_place used
    set best ""
    foreach cluster [dict keys $clusters] {
        set free [lmap member [dict get $clusters $cluster] {
            if {[dict exists $used [[lindex $member 1] getName]]} continue
            lindex $member 0
        }]
        set fits 1
        foreach kind $kinds {
            set at [lsearch -exact $free $kind]
            if {$at < 0} { set fits 0; break }
            set free [lreplace $free $at $at]
        }
        if {!$fits} continue
        set span [distance $place [dict get $cluster_place $cluster]]
        if {$best eq "" || $span < $best_span} {
            set best $cluster
            set best_span $span
        }
    }
    if {$best eq ""} { error "eco: no spare cluster holds $kinds" }
    return $best
}

# Take one free cell of a kind from a cluster
set used [dict create]
proc take {cluster kind} {
    global clusters used
    foreach member [dict get $clusters $cluster] {
        lassign $member member_kind inst
        if {$member_kind eq $kind && ![dict exists $used [$inst getName]]} {
            dict set used [$inst getName] $kind
            return $inst
        }
    }
    error "eco: cluster $cluster has no free $kind"
}

# Nets that the stage touched, and every connection it made
set touched [dict create]
set edits {}

proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} { incr count }
    }
    return $count
}

proc new_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    return [odb::dbNet_create $block $name]
}

# Move a spare's pin from its tie, or from nothing, onto a net
# The spares and their ties are dont_touch, which holds them through the
# base's repairs; the stage lifts it for each edit and sets it again.
proc attach {inst pin net} {
    global edits
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        touch $old
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    touch $net
    lappend edits [list [$inst getName] $pin [$net getName]]
}

# Move a register's input pin onto a new net, and return the net it had
proc detach {iterm} {
    set old [$iterm getNet]
    $iterm disconnect
    touch $old
    return $old
}

# Candidate nets of every role, as scripts/eco_nets.py found them
set roles [dict create]
set table [open $::env(ECO_NETS)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] role name polarity
    dict lappend roles $role [list $name $polarity]
}
close $table

# The net of a role in the polarity asked for, among those under the
# fanout limit of 8 the one with a pin nearest the cluster, so that the new
# branch is short; the other polarity goes through an inverter of the cluster
proc tap {role polarity cluster} {
    global block roles cluster_place
    set place [dict get $cluster_place $cluster]
    foreach want [list $polarity [expr {!$polarity}]] {
        set best ""
        foreach candidate [dict get $roles $role] {
            lassign $candidate name found
            if {$found != $want} continue
            set net [$block findNet [escaped $name]]
            if {$net eq "NULL"} { set net [$block findNet $name] }
            if {$net eq "NULL"} { error "eco: candidate net $name of $role is not in the database" }
            if {[loads $net] >= 8} continue
            set span [tcl::mathfunc::min {*}[lmap iterm [$net getITerms] { distance $place [inst_center [$iterm getInst]] }]]
            if {$best eq "" || $span < $best_span} {
                set best $net
                set best_span $span
            }
        }
        if {$best eq ""} continue
        if {$want == $polarity} { return $best }
        set inverter [take $cluster inv]
        set out [new_net "eco_[string map {. _} $role]_[expr {$polarity ? {p} : {n}}]"]
        attach $inverter A $best
        attach $inverter Y $out
        return $out
    }
    error "eco: no net of role $role under the fanout limit"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    error "eco: net [$net getName] has no driver"
}

# The register that synthesis named NAME$...
proc register {name} {
    global block
    set prefix "$name\$"
    set found [lmap inst [$block getInsts] {
        if {![string equal -length [string length $prefix] $prefix [plain [$inst getName]]]} continue
        $inst getName
    }]
    if {[llength $found] != 1} { error "eco: register $name matches [llength $found] instances" }
    return [$block findInst [lindex $found 0]]
}

# The net on PIN of the registers whose names match PATTERN that has room
# for one more load and whose driver is nearest to a cluster
proc nearest_net {pattern pin cluster} {
    global block cluster_place
    set place [dict get $cluster_place $cluster]
    set best ""
    foreach inst [$block getInsts] {
        if {![regexp $pattern [plain [$inst getName]]]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [loads $net] >= 8} continue
        set span [distance $place [inst_center [[net_driver $net] getInst]]]
        if {$best eq "" || $span < $best_span} {
            set best $net
            set best_span $span
        }
    }
    if {$best eq ""} { error "eco: no $pin net of $pattern has room" }
    return $best
}

if {[info exists ::env(ECO_PLAN_ONLY)]} {
    estimate_parasitics -placement
    eco_timing $reports/eco_plan_base_timing.rpt 0
}

# Edits
# Each bank's clip flag: the saturating add's selects of both halves and
# the update decode of E4, registered beside the sum register on the bank's
# gated clock and reset.
set clip_low {}
set bank_cluster [dict create]
for {set bank 0} {$bank < 8} {incr bank} {
    set prefix "u_dp.u_bank$bank"
    set anchor [inst_center [register $prefix.s4_valid]]
    set cluster [nearest_cluster $anchor {nand2 a21oi dfrbp inv}]
    dict set bank_cluster $bank $cluster

    set decode [take $cluster nand2]
    set decoded [new_net "$prefix.eco_update_n"]
    attach $decode A [tap bank$bank.valid 1 $cluster]
    attach $decode B [tap bank$bank.update 1 $cluster]
    attach $decode Y $decoded

    set flag [take $cluster a21oi]
    set next [new_net "$prefix.next_clip"]
    attach $flag A1 [tap bank$bank.clip_i 0 $cluster]
    attach $flag A2 [tap bank$bank.clip_q 0 $cluster]
    attach $flag B1 $decoded
    attach $flag Y $next

    # gated clock and reset of the bank's E5 registers
    set flop [take $cluster dfrbp]
    # Leaves of the tree hold up to 8 registers, so the flag takes a leaf
    # of the bank's pipeline that has room
    set pipeline "^[string map {. \\.} $prefix]\\.(req_|s3_|s4_|sum|hist|ram_data)"
    set reset_stages "^[string map {. \\.} $prefix]\\.(req_valid|s3_valid|s4_valid|sum_write|sum_read|sum_last|hist1_valid|hist2_valid)\\$"
    set clip [new_net "$prefix.sum_clip"]
    attach $flop D $next
    attach $flop CLK [nearest_net $pipeline CLK $cluster]
    attach $flop RESET_B [nearest_net $reset_stages RESET_B $cluster]
    attach $flop Q $clip

    # Q_N would drive the long run to the register block from a flop's
    # output stage, so an inverter of the cluster drives it
    set driver [take $cluster inv]
    set low [new_net "$prefix.eco_clip_n"]
    attach $driver A $clip
    attach $driver Y $low
    lappend clip_low $low
}
puts "eco: bank clusters $bank_cluster"

# OR of the eight flags
# Pairs of one row meet at the bank nearer the register block's column,
# the north row's pairs at the register block, the south row's halfway
# between banks 5 and 6 next to the channel between them, from where a
# buffer drives the run across the bank block.
set regs_anchor [inst_center [register u_regs.sticky_desc]]
set regs_cluster [nearest_cluster $regs_anchor {nor2 nand2 nand2 a21oi inv inv dfrbp}]
set pairs {}
foreach {first second host} {0 1 1 2 3 2 4 5 5 6 7 6} {
    set cluster [dict get $bank_cluster $host]
    set gate [take $cluster nand2]
    set pair [new_net "u_dp.eco_clip_banks$first$second"]
    attach $gate A [lindex $clip_low $first]
    attach $gate B [lindex $clip_low $second]
    attach $gate Y $pair
    lappend pairs $pair
}

set north [take $regs_cluster nor2]
set north_low [new_net "u_dp.eco_clip_north_n"]
attach $north A [lindex $pairs 0]
attach $north B [lindex $pairs 1]
attach $north Y $north_low

set middle [lmap a [inst_center [register u_dp.u_bank5.s4_valid]] b [inst_center [register u_dp.u_bank6.s4_valid]] { expr {($a + $b) / 2} }]
set south_cluster [nearest_cluster $middle {nor2 buf}]
set south [take $south_cluster nor2]
set south_low [new_net "u_dp.eco_clip_south_n"]
attach $south A [lindex $pairs 2]
attach $south B [lindex $pairs 3]
attach $south Y $south_low
set repeater [take $south_cluster buf]
set south_run [new_net "u_dp.eco_clip_south_run_n"]
attach $repeater A $south_low
attach $repeater X $south_run

set any [take $regs_cluster nand2]
set clip_any [new_net "clip"]
attach $any A $north_low
attach $any B $south_run
attach $any Y $clip_any

# STICKY.clip: set wins over a write-1-to-clear of bit 3
set sticky [take $regs_cluster dfrbp]
set sticky_q [new_net "u_regs.sticky_clip"]
set clear_write [take $regs_cluster nand2]
set keep [new_net "u_regs.eco_clip_keep"]
attach $clear_write A [tap regs.sticky_write 1 $regs_cluster]
attach $clear_write B [tap regs.wdata3 1 $regs_cluster]
attach $clear_write Y $keep
set hold [take $regs_cluster a21oi]
set next_low [new_net "u_regs.eco_sticky_clip_next_n"]
attach $hold A1 $sticky_q
attach $hold A2 $keep
attach $hold B1 $clip_any
attach $hold Y $next_low
set invert [take $regs_cluster inv]
set next [new_net "u_regs.eco_sticky_clip_next"]
attach $invert A $next_low
attach $invert Y $next
set regs_flops {^u_regs\.(sticky_desc|sticky_seg|sticky_job|control_load|control_unload|control_read_open|job_write|state\[[01]\]|apb_ack|stale)\$}
attach $sticky D $next
attach $sticky CLK [nearest_net {^u_regs\.[a-z_]+(\[\d+\])*\$} CLK $regs_cluster]
attach $sticky RESET_B [nearest_net $regs_flops RESET_B $regs_cluster]
attach $sticky Q $sticky_q

# Read data bit 3 of STICKY
# A STICKY read in ACCESS takes the flag into bit 3, whose old next state is
# 0 there, so a mux on the flop's input passes the term where it is 1.
set bit3 [register {u_regs.apb_rdata[3]}]
set read_cluster [nearest_cluster [inst_center $bit3] {nand2 nand2 nor2 mux2}]
set access [take $read_cluster nand2]
set access_low [new_net "u_regs.eco_read_n"]
attach $access A [tap regs.access 1 $read_cluster]
attach $access B [tap regs.not_write_stale 1 $read_cluster]
attach $access Y $access_low
set flag [take $read_cluster nand2]
set flag_low [new_net "u_regs.eco_clip_read_n"]
attach $flag A [tap regs.hit_sticky 1 $read_cluster]
attach $flag B $sticky_q
attach $flag Y $flag_low
set term [take $read_cluster nor2]
set term_net [new_net "u_regs.eco_clip_read"]
attach $term A $access_low
attach $term B $flag_low
attach $term Y $term_net
set select [take $read_cluster mux2]
set d_pin [$bit3 findITerm D]
set old [detach $d_pin]
set new [new_net "u_regs.eco_rdata3_next"]
attach $select A0 $old
attach $select A1 $term_net
attach $select S $term_net
attach $select X $new
$d_pin connect $new
lappend edits [list [$bit3 getName] D [$new getName]]

# ID revision 02
# An ID read flips read data bits 0 and 1 (01 to 10), and no other access
# selects ID, so each bit's next state goes through an XOR with the read.
foreach bit {0 1} {
    set register [register "u_regs.apb_rdata\[$bit\]"]
    set cluster [nearest_cluster [inst_center $register] {xnor2}]
    set gate [take $cluster xnor2]
    set d_pin [$register findITerm D]
    set old [detach $d_pin]
    set new [new_net "u_regs.eco_rdata${bit}_next"]
    attach $gate A $old
    attach $gate B [tap regs.id_read 0 $cluster]
    attach $gate Y $new
    $d_pin connect $new
    lappend edits [list [$register getName] D [$new getName]]
}

# Ties left without a load lose their net, as the unused spares have none
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[llength [$net getITerms]] == 1 && [string match {*tie*} [[[lindex [$net getITerms] 0] getInst] getName]]} {
        set tie [[lindex [$net getITerms] 0] getInst]
        $tie setDoNotTouch 0
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
        $tie setDoNotTouch 1
        dict unset touched $name
        lappend edits [list tie_net_removed $name]
    }
}

# Plan record
# Each connection with the distance from the spare to the nearest and to the
# farthest other pin of its net
set file [open $reports/eco_edits.tsv w]
puts $file "instance\tpin\tnet\tspan_um\tloads\tnearest_um"
foreach edit $edits {
    lassign $edit name pin net_name
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        puts $file [join $edit \t]
        continue
    }
    set here [inst_center $inst]
    set span 0.0
    set nearest ""
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set gap [distance $here [inst_center [$iterm getInst]]]
        set span [expr {max($span, $gap)}]
        if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
    }
    if {$nearest eq ""} { set nearest 0.0 }
    puts $file [format "%s\t%s\t%s\t%.0f\t%d\t%.0f" $name $pin $net_name $span [loads $net] $nearest]
}
close $file
set file [open $reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $file $name }
close $file
set file [open $reports/eco_spares.tsv w]
puts $file "cluster\tx_um\ty_um\tkind\tinstance"
dict for {name kind} $used {
    regexp {^spare_(c\d+)_} $name -> cluster
    lassign [dict get $cluster_place $cluster] x y
    puts $file [format "%s\t%.1f\t%.1f\t%s\t%s" $cluster $x $y $kind $name]
}
close $file
puts "eco: [dict size $used] spares used, [llength $edits] connections, [dict size $touched] nets touched"

# Timing of the new paths on placement estimates, for the plan
if {[info exists ::env(ECO_PLAN_ONLY)]} {
    estimate_parasitics -placement
    eco_timing $reports/eco_plan_timing.rpt
    exit
}

# The touched nets lose their wires, and the edited layout goes to the
# route of those nets alone (flow/sic_top_eco/route.tcl)
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set file [open $results/eco_route_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $file [plain $name] }
close $file
write_def $results/eco_edit.def
