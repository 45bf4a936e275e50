# Picture of a layout for the run records: openroad -exit scripts/layout_image.tcl
# with LEFS (kit LEFs are read here), DEF, OUT and WIDTH in the environment

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*P_*x32_c2_bm_bist.lef] {
    read_lef $lef
}
foreach lef [split [string trim [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : ""}]]] {
    read_lef $lef
}
read_def $::env(DEF)

set width $::env(WIDTH)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set microns_per_pixel [expr {double([$die dx]) / $dbu / $width}]
save_image -resolution $microns_per_pixel $::env(OUT)
