# Timing of one mode at one corner, on the hand-off parasitics

source flow/handoff_corner.tcl

set report $::env(HANDOFF_REPORT)
set header [open $report w]
puts $header "constraints $::env(HANDOFF_SDC), corner $corner, parasitics $spef"
close $header

# Summary
report_worst_slack -max -digits 4 >> $report
report_tns -max -digits 4 >> $report
report_worst_slack -min -digits 4 >> $report
report_tns -min -digits 4 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 4 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 4 >> $report
