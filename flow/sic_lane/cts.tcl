# sic_lane clock tree and timing repair behind it

source [file join [file dirname [info script]] setup.tcl]

stage_open place

# Clock tree
# The kit's cells allow a fanout of 8, clock nets included, so a leaf drives
# 8 registers at most. The skew bound keeps the tree builder from spending
# skew on data paths, which would move the port registers off the mean
# arrival that the port budgets count from.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
report_cts -out_file $reports/cts_tree.rpt

# Port budgets against the built tree
# The SDC gives port delays from the registers' mean clock arrival only once
# the tree stands, so it is read again.
set clock_tree_built 1
foreach {mode sdc} $modes {
    read_sdc -mode $mode $sdc
}
set_mode [lindex $modes 0]
estimate_parasitics -placement

# Repair
# Setup repair keeps the synthesized logic and only sizes and buffers, so the
# routed netlist proves against the RTL as the placed one does. Hold is
# repaired at both corners with 0.1 ns in hand for extraction and the symbol
# stores' inputs. The inputs need most of the delay cells, because their
# budget lets the top's register be clocked 0.55 ns before the lane's mean.
repair_design
repair_setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
repair_setup -skip_pin_swap
detailed_placement
check_placement
estimate_parasitics -placement

# Reports
file delete $reports/cts_clock.rpt
foreach corner $corners {
    report_clock_latency -scenes func_$corner >> $reports/cts_clock.rpt
    report_clock_skew -scenes func_$corner >> $reports/cts_clock.rpt
    report_clock_skew -hold -scenes func_$corner >> $reports/cts_clock.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt

stage_figures cts 1 1
stage_report cts
stage_save cts
