# Revision C detailed route of the patched nets, antennas and fill

source flow/settings.tcl
source flow/route_settings.tcl
source flow/corner_views.tcl
source eco/settings.tcl
source eco/c_settings.tcl
read_db $revision_c/$::env(ECO_C_FROM)/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
read_sdc $revision_b_sdc
source $wire_rc
source flow/via_rc.tcl
set_routing_layers -signal $routing_layers
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $route_threads}]

set reports $revision_c/$::env(ECO_C_TO)
file mkdir $reports

proc route_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# Route
# Only the nets without wires are routed. Long new nets can break the
# antenna rule, so diodes go in where they do and the router runs again.
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
set markers [route_markers $reports/route_drc.rpt]
set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
for {set round 1} {$antenna_faults && $round <= 3} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    global_connect
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
    set markers [route_markers $reports/route_drc.rpt]
    set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
    puts "antenna round $round: $antenna_faults violations"
}
puts "router markers $markers, antenna violations $antenna_faults"

# Fill
# Plain fill cells only, as in revisions A and B.
filler_placement $filler_cells
global_connect
check_placement

# Checkpoint
if {$markers || $antenna_faults} {
    write_db $reports/${design}_markers.odb
    error "the route is not clean: $markers markers, $antenna_faults antenna violations"
}
write_db $reports/$design.odb
