# Copy of a stitched netlist with one chain link open
# tclsh scan_break.tcl NETLIST CHAIN_REPORT CHAIN POSITION OUTPUT
#
# The flop at POSITION (from 0) of CHAIN in the stitching report loses the
# net on its scan data pin, so the chain no longer passes its bits on.

lassign $argv netlist report chain position output

# Flop names of the chain, as the report lists them
set names {}
set current -1
set file [open $report]
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> number]} {
        set current $number
    } elseif {$current == $chain && [string trim $line] ne ""} {
        lappend names [string map {\\ {}} [string trim $line]]
    }
}
close $file
if {$position >= [llength $names]} {
    error "scan_break: chain $chain has [llength $names] flops, no position $position"
}
set victim [lindex $names $position]

# Open the SCD pin of that instance
set in [open $netlist]
set out [open $output w]
set inside 0
set opened 0
while {[gets $in line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    if {[llength $words] >= 2 && [lindex $words 1] in [list $victim "\\$victim"]} {
        set inside 1
    }
    if {$inside && [regsub {\.SCD\([^)]*\)} $line {.SCD()} line]} {
        incr opened
    }
    if {$inside && [string match {*);*} $line]} {
        set inside 0
    }
    puts $out $line
}
close $in
close $out

if {$opened != 1} {
    error "scan_break: found no scan data pin of $victim"
}
puts "scan_break: chain $chain is open at $victim, flop $position of [llength $names]"
