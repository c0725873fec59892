# Revision B final views and extraction

source flow/settings.tcl
source flow/route_settings.tcl
source flow/corner_views.tcl
source eco/settings.tcl
read_db $eco/route/$design.odb

set final $eco/final
file mkdir $final

# Views
# The DEF and the netlist are written before extraction, which drops the
# router's patches from the database.
write_def $final/$design.def
write_verilog $final/$design.v
write_verilog -include_pwr_gnd $final/${design}_power.v
write_db $final/$design.odb

# Extraction
# As in revision A: the kit's via resistance, and each corner's capacitance
# the nominal extraction scaled by 1.12 (slow) or 0.88 (fast).
set ::clock_tree_built 1
foreach sdc $func_sdc {read_sdc $sdc}
read_sdc $revision_b_sdc
set_routing_layers -signal $routing_layers
foreach {via ohms} $via_ohms {
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
extract_parasitics -ext_model_file $rcx_rules
write_spef $final/$design.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open $final/$design.spef]
    set target [open $final/${design}_$corner.spef w]
    set header 1
    while {[gets $source line] >= 0} {
        if {$header && [string match {\*C_UNIT *} $line]} {
            set line "*C_UNIT $scale PF"
            set header 0
        }
        puts $target $line
    }
    close $source
    close $target
    read_spef -corner $corner $final/${design}_$corner.spef
}

# Clock arrivals and design reports
report_clock_latency -clock clk_core > $final/latency.txt
report_clock_latency -clock clk_fabric >> $final/latency.txt
report_design_area > $final/area.txt
report_cell_usage > $final/cells.txt
source flow/clock_sinks.tcl
write_clock_sinks $final/clock_sinks.tsv
