# LEF abstract of the block from its DEF

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
