# Timing of one mode of an ECO's layout on its extraction

source flow/settings.tcl
source flow/route_settings.tcl
source flow/corner_views.tcl
source eco/settings.tcl
set mode $::env(ECO_MODE)
set final $eco/final
read_db $final/$design.odb
foreach corner {slow fast} {
    read_spef -corner $corner $final/${design}_$corner.spef
}
set ::clock_tree_built 1
foreach sdc [dict get [dict create func $func_sdc shift $shift_sdc] $mode] {read_sdc $sdc}
read_sdc $revision_b_sdc

set report [open $final/timing_$mode.txt w]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts $report [format "%s setup %.3f ns, hold %.3f ns" $mode $setup $hold]
close $report
report_tns -digits 3 >> $final/timing_$mode.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $final/timing_$mode.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $final/timing_$mode.txt

# Slew, capacitance and fanout
# The held scan_en and test_mode trees are checked too, with the case analysis
# lifted, because sign-off reads their slew.
unset_case_analysis [get_ports {scan_en test_mode}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $final/timing_$mode.txt
set report [open $final/timing_$mode.txt a]
puts $report "slew, capacitance and fanout misses, held inputs free: $electrical"
close $report

if {$setup < 0 || $hold < 0 || $electrical} {
    set revision [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "revision B"}]
    error "$revision misses in $mode mode: setup $setup, hold $hold, $electrical slew, capacitance or fanout misses"
}
