# Scan flop swap

source flow/settings.tcl
source flow/views.tcl
read_db $build/floorplan/$design.odb

set db [ord::get_db]
set block [ord::get_db_block]

# The scan twin has two more pins, so each flop is made anew under its own
# name and wired pin by pin. SCD and SCE stay open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
        [$flop findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    incr swapped
}
puts "scan flops swapped: $swapped"
global_connect

file mkdir $build/scan
write_db $build/scan/$design.odb
write_def $build/scan/$design.def
