# Clock arrivals and worst paths at one corner, on sign-off's parasitics

source flow/settings.tcl
source flow/route_settings.tcl

set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set spef $::env(REPORT_SPEF_DIR)/$corner.spef
if {![file isfile $spef] || [file size $spef] == 0} {
    error "no parasitics for $corner: $spef is missing or empty"
}

# Views of the corner
# The SRAMs have no view at -40 C. Their fast view is the one at -55 C, which
# sign-off reads too.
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
read_def $::env(REPORT_DEF)
set_thread_count $::env(REPORT_THREADS)

# Constraints and parasitics
# The SPEF is read before the SDC, so that its port delays count from clock
# arrivals on the real wires, and again after it, because the timer keeps the
# net models of the moment those arrivals were asked for.
set mode_sdc [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
read_spef $spef
set ::clock_tree_built 1
foreach sdc $mode_sdc {read_sdc $sdc}
foreach sdc $::env(REPORT_EXTRA_SDC) {
    read_sdc $sdc
}
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Unannotated nets
# Drivers without a load (unread inputs and macro outputs) carry no
# parasitics. Any other unannotated driver means the SPEF belongs to another
# layout.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set bare_drivers {}
foreach line [split $unannotated \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match {Found *} $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend bare_drivers $name
    }
}
if {[llength $bare_drivers]} {
    error "loaded drivers without parasitics in $spef: [llength $bare_drivers], first [lindex $bare_drivers 0]"
}

# Clock sinks
set out $::env(REPORT_DIR)/$corner
file mkdir $out
if {$mode eq "func"} {
    source flow/clock_sinks.tcl
    write_clock_sinks $out/clock_sinks.tsv
}

# Worst slack and paths
report_worst_slack -max -digits 4 > $out/${mode}_slack.txt
report_worst_slack -min -digits 4 >> $out/${mode}_slack.txt
report_tns -digits 4 >> $out/${mode}_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {input_pin net} -digits 4 \
    > $out/${mode}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {input_pin net} -digits 4 \
    > $out/${mode}_hold.rpt
