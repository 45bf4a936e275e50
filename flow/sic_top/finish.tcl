# sic_top final database, netlist, parasitics, supply drop and GDS with the lanes merged

source [file join [file dirname [info script]] setup.tcl]

# The typical corner comes in too, for clock slew, power and supply drop.
lappend corners typ
dict set block_liberty typ [list $lane_views/sic_lane_typ.lib]
set clock_tree_built 1
stage_open eco

# Final database and netlist
# Both are written ahead of extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {sg13g2_fill_*} $results/final.v

# Parasitics
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $results/final.spef
stage_read_parasitics $results/final.spef

# Timing on extracted wires
stage_figures final 1 1
stage_report final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
file delete $reports/final_clock.rpt
foreach corner $corners {
    report_clock_latency -include_internal_latency -scenes func_$corner >> $reports/final_clock.rpt
    report_clock_skew -include_internal_latency -scenes func_$corner >> $reports/final_clock.rpt
    report_clock_skew -include_internal_latency -hold -scenes func_$corner >> $reports/final_clock.rpt
}

# Supply drop
# The chip feeds the top over its TopMetal2 straps, which are the sources here.
# Power comes from the default switching activity at the typical corner and is
# an estimate until the workload's activity is read.
report_power -scene func_typ > $reports/final_power.rpt
log_begin $reports/final_ir.rpt
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner func_typ -source_type STRAPS -voltage_file $reports/final_ir_$net.csv
}
log_end

# GDS
# KLayout streams the DEF with every macro left open, then fills them from
# the kit's cell and memory layouts and from the routed lane. The lane's
# layout brings the kit's cells again, and a cell that is already there
# keeps its first copy. Some of the memories' bit cell parts are empty in the
# kit's own layouts and may stay so. The layer map and every LEF are named by full path,
# because a relative LEF path in the technology file would be taken from the
# DEF's folder and the vias lost.
set stream {
import sys
import klayout.db as db

def_file, gds_file, map_file = sys.argv[1:4]
lefs = [arg[4:] for arg in sys.argv[4:] if arg.startswith("lef=")]
layouts = [arg[4:] for arg in sys.argv[4:] if arg.startswith("gds=")]
allow_empty = ("RM_IHPSG13_1P_BITKIT_16x2_", "RM_IHPSG13_2P_BITKIT_16x2_")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.dbu = 0.001
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in layouts:
    layout.read(path, merge)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.bbox().empty() and not cell.name.startswith(allow_empty)):
        missing.append(cell.name)
if missing:
    sys.exit("no layout for cells: " + " ".join(sorted(missing)))

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"stream: {top.name} with {len(top.called_cells())} cells to {gds_file}")
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set layouts [list $kit_refs/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach macro $macros {
    lappend layouts $kit_refs/sg13g2_sram/gds/$macro.gds
}
if {[info exists ::env(LANE_GDS)]} {
    lappend layouts [file normalize $::env(LANE_GDS)]
} else {
    lappend layouts [file normalize $flow_root/../build/sic_lane/final.gds]
}
puts [exec $python -c $stream $results/final.def $results/final.gds $kit_platform/sg13g2.map \
          {*}[lmap file [concat [kit_lef $macros] $block_lef] { string cat lef= [file normalize $file] }] \
          {*}[lmap file $layouts { string cat gds= $file }] 2>@1]
