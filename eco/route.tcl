# Revision B detailed route of the repaired nets, and fill

source flow/settings.tcl
source flow/route_settings.tcl
source flow/corner_views.tcl
source eco/settings.tcl
read_db $eco/repair/$design.odb
set ::clock_tree_built 1
foreach sdc $func_sdc {read_sdc $sdc}
read_sdc $revision_b_sdc
source $wire_rc
source flow/via_rc.tcl
set_routing_layers -signal $routing_layers
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $route_threads}]

set reports $eco/route
file mkdir $reports

# Route
# Only the nets without wires are routed. The router may still shift
# neighbouring wires to make room.
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set channel [open $reports/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
puts "router markers $markers, antenna violations $antenna_faults"

# Fill
# Plain fill cells only, as in revision A.
filler_placement $filler_cells
global_connect
check_placement

# Checkpoint
if {$markers || $antenna_faults} {
    write_db $reports/${design}_markers.odb
    error "the route is not clean: $markers markers, $antenna_faults antenna violations"
}
write_db $reports/$design.odb
