# One corner of the routed block: its Liberty, the layout, parasitics and SDC

source flow/settings.tcl
source flow/route_settings.tcl

# Views of the corner
# The kit has no SRAM view at -40 C, so the fast corner takes the one at -55 C.
set corner $::env(HANDOFF_CORNER)
set corner_libs [dict create \
    slow_1p08V_125C $slow_libs \
    typ_1p20V_25C [list \
        $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $kit/sg13g2_sram/lib/${run_list_master}_typ_1p20V_25C.lib \
        $kit/sg13g2_sram/lib/${code_buffer_master}_typ_1p20V_25C.lib] \
    fast_1p32V_m40C $fast_libs]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}

# The layout is read from its DEF, because the extraction that sign-off
# writes names nodes that the flow's database does not join.
read_def $::env(HANDOFF_DEF)
set_thread_count $::env(FLOW_THREADS)

# Parasitics and constraints
# The SPEF is read before the SDC, so that the port budgets count from clock
# arrivals on the extracted wires, and again after it, because loads set by
# the SDC are timed wrongly until the parasitics are read once more.
set spef $::env(HANDOFF_SPEF)
read_spef $spef
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
    read_sdc $sdc
}
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
