# Global placement

source flow/settings.tcl
source flow/views.tcl
read_db $build/scan/$design.odb
foreach sdc $func_sdc {read_sdc $sdc}
source $wire_rc
set_routing_layers -signal $routing_layers
set_dont_use $repair_dont_use

# The remap table's cells get room beside them, because its 544 nets run up
# and down to the four run editors and fill the vertical tracks where the
# cells are packed.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    if {[$group getName] eq "remap_logic"} {
        set_placement_padding -instances [get_cells [lmap inst [$group getInsts] {$inst getName}]] \
            -left $remap_padding -right $remap_padding
    }
}
global_placement -timing_driven -density $placement_density

# The regions guide global placement only. Later buffers and clock cells join no
# region, and legalization would keep them out of every region's box.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Reports
file mkdir $build/global_place
estimate_parasitics -placement
report_design_area > $build/global_place/area.txt
report_worst_slack -max -digits 3 > $build/global_place/timing.txt
report_tns -digits 3 >> $build/global_place/timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $build/global_place/timing.txt

# Checkpoint
write_db $build/global_place/$design.odb
write_def $build/global_place/$design.def
