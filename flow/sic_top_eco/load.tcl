# sic_top release 1.3: the spliced ECO layout as the stage's database

source [file join [file dirname [info script]] .. sic_top setup.tcl]

foreach file [concat [kit_lef $macros] $block_lef] { read_lef $file }
read_def $::env(ECO_DEF)
write_db $results/eco.odb
