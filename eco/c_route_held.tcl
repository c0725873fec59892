# Revision C detailed route of the patched nets, every other net held
#
# Runs on a DEF in which every net that kept its wiring is special wiring
# (scripts/def_hold_nets.py), so that the router cannot move it, and in which
# routing blockages keep the tracks beside the clock wires free. The router
# then routes only the patched nets, and eco/c_splice.tcl takes their wiring
# back into the database. Long new nets can break the antenna rule, so diodes
# go in where they do and the router runs again.

source flow/settings.tcl
source flow/route_settings.tcl
source eco/settings.tcl
source eco/c_settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set reports $revision_c/$::env(ECO_C_TO)
read_def $reports/held.def
set_routing_layers -signal $routing_layers
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $route_threads}]
set route_options {}
source $eco_route_hook

proc route_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# Global route of the patched nets, with the layer adjustments of the flow
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -verbose 1 {*}$route_options
set markers [route_markers $reports/route_drc.rpt]
set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
for {set round 1} {$antenna_faults && $round <= 3} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -verbose 1 {*}$route_options
    set markers [route_markers $reports/route_drc.rpt]
    set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
    puts "antenna round $round: $antenna_faults violations"
}
puts "held route: router markers $markers, antenna violations $antenna_faults"
# The markers here count held metal against the keep-outs as well; the check
# that counts is the one on the database that takes this wiring
# (eco/c_route.tcl).
write_def $reports/routed.def
