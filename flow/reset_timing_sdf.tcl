# Slow-corner SDF of a routed netlist, from its slow-corner extraction

source flow/settings.tcl

set netlist $::env(SDF_NETLIST)
set spef $::env(SDF_SPEF)
foreach input [list $netlist $spef] {
    if {![file isfile $input] || [file size $input] == 0} {
        error "missing or empty input: $input"
    }
}

set_thread_count 1
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design

# Port drivers and loads as the functional constraints give them. The clocks
# stay ideal here, because the SDF carries every buffer of the tree as a cell.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Reset and set arcs are left out of timing by default, and would then be
# written with no delay.
set sta_preset_clear_arcs_enabled 1
read_spef $spef
report_parasitic_annotation -report_unannotated

# Triples are min:typ:max of one corner, so the simulator's choice of
# field does not matter.
set sdf_options {}
set sdf_hook tools/sdf_hook.tcl
source $sdf_hook
write_sdf {*}$sdf_options -include_typ -digits 4 -no_timestamp $::env(SDF_OUT)
puts "SDF written: $::env(SDF_OUT)"
