# Global route of the placed design, for congestion and band crossings

source flow/settings.tcl
source flow/views.tcl
read_db $build/detail_place/$design.odb
foreach sdc $func_sdc {read_sdc $sdc}
source $wire_rc
set_routing_layers -signal $routing_layers

set reports $build/route_estimate
file mkdir $reports
global_route -verbose -allow_congestion -congestion_report_file $reports/congestion.rpt -guide_file $reports/$design.guide
estimate_parasitics -global_routing

# Timing on routed estimates
report_worst_slack -max -digits 3 > $reports/timing.txt
report_tns -digits 3 >> $reports/timing.txt
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $reports/timing.txt
report_checks -path_delay max -path_group clk_core -fields {fanout cap slew} -digits 3 >> $reports/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/timing.txt
report_checks -from [get_ports pix_ready] -path_delay max -group_path_count 5 -digits 3 > $reports/pix_ready.txt
report_checks -from [get_ports pix_ready] -path_delay min -digits 3 >> $reports/pix_ready.txt
report_checks -to [get_pins -hierarchical {g_lane*.u_row_decoder.*/D}] -path_delay max -digits 3 > $reports/decoder.txt
report_checks -to [get_pins -hierarchical {g_lane*.u_row_decoder.*/D}] -path_delay max -group_path_count 10 -format end -digits 3 >> $reports/decoder.txt
