# Scan chains of a hand-off DEF, as a DEF reader takes them

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(HANDOFF_SCAN_DEF)

set chains [[[ord::get_db_block] getDft] getScanChains]
if {[llength $chains] == 0} {
    error "$::env(HANDOFF_SCAN_DEF) has no scan chains"
}
foreach chain $chains {
    set flops 0
    foreach partition [$chain getScanPartitions] {
        foreach list [$partition getScanLists] {
            incr flops [llength [$list getScanInsts]]
        }
    }
    puts "scandef [$chain getName]: $flops flops"
}
