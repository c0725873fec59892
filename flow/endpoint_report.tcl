# Setup endpoints under a slack, on the placed design's global routes

source flow/settings.tcl
source flow/views.tcl
read_db $build/detail_place/$design.odb
foreach sdc $func_sdc {read_sdc $sdc}
source $wire_rc
set_routing_layers -signal $routing_layers

global_route -allow_congestion
estimate_parasitics -global_routing

set reports $build/endpoints
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/slack.txt
report_worst_slack -min -digits 3 >> $reports/slack.txt
report_tns -digits 3 >> $reports/slack.txt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $::env(ENDPOINT_SLACK) \
    -format full_clock_expanded -fields {input_pins nets} -digits 3 > $reports/setup.rpt
