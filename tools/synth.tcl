# Synthesis of one level with gatesyn.
# Run as: gatesyn tools/synth.tcl top=NAME out=DIR sdc=FILE threads=N [clock_gate=CELL] RTL_FILES...

set settings [dict create clock_gate "" threads 8 extra_lib {} extra_lef {}]
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        dict set settings $key $value
    } else {
        lappend sources $word
    }
}
foreach key {top out sdc} {
    if {![dict exists $settings $key]} { error "synth.tcl: $key=... is missing" }
}
set top [dict get $settings top]
set out [dict get $settings out]
set clock_gate [dict get $settings clock_gate]
file mkdir $out $out/reports
set_thread_count [dict get $settings threads]

# Kit
set pdk $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
foreach f [dict get $settings extra_lib] { read_liberty $f }
foreach f [dict get $settings extra_lef] { read_lef $f }

# Cells left to layout
# Scan flops come in by swap after the floorplan, and delay cells with hold repair.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sighold sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp
                     sg13g2_fill_* sg13g2_decap_*}

# Registers as written
# Every register of the RTL stays under its own name and polarity, for the
# equivalence check and the RTL sign-off that pair registers by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates beyond those that the RTL places, at the top only
if {$clock_gate ne ""} {
    set_clock_gating -cells $clock_gate
}

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

synthesize -stages $out/synth_stages

# Results
write_netlist $out/synth.v
write_register_record $out/reports/synth_registers.tsv
report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_estimate > $out/reports/synth_estimate.txt
report_checks -path_count 10 > $out/reports/synth_paths.txt

# Cell count and area without buffers, as the plan counts them
set count 0
set area 0.0
set buffers 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    if {[get_property $cell is_buffer]} { incr buffers; continue }
    incr count
    set area [expr {$area + [get_property $cell area]}]
}
set figures [open $out/reports/synth_figures.txt w]
puts $figures "cells_without_buffers $count"
puts $figures "buffers $buffers"
puts $figures [format "cell_area_without_buffers_um2 %.1f" $area]
close $figures
puts "synthesis: $count cells without buffers, $buffers buffers, [format %.0f $area] um2"
