# Route of a stepping's branches and new nets, every other net held
#
# Runs on the DEF from scripts/def_hold_nets.py, in which every net that keeps
# its wiring is fixed special wiring and the tracks beside clock metal are
# blocked. Each pin that joined a net with wiring is on a branch net of its
# own with an anchor pin of that net, so the router draws only the branch.

source flow/settings.tcl
source flow/route_settings.tcl
source $::env(STEPPING_SETTINGS)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set reports $stepping_build/route
read_def $reports/held.def
set_routing_layers -signal $routing_layers
set_thread_count $stepping_route_threads

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
detailed_route -output_drc $reports/held_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -verbose 1 -no_timing {*}$stepping_route_options
write_def $reports/routed.def
