# Final views and reports on extracted wires

source flow/settings.tcl
source flow/route_settings.tcl
source flow/corner_views.tcl
read_db $build/detail_route/$design.odb

set final $build/final
file mkdir $final

# Views
# The DEF and the netlist are written before extraction, which drops the
# router's patches from the database.
write_def $final/$design.def
write_verilog $final/$design.v
write_verilog -include_pwr_gnd $final/${design}_power.v
write_db $final/$design.odb

# Extraction and timing
set ::clock_tree_built 1
foreach sdc $func_sdc {read_sdc $sdc}
set_routing_layers -signal $routing_layers
# Vias take the kit's resistance, and each corner's capacitance is the nominal
# extraction scaled by 1.12 (slow) or 0.88 (fast), as sign-off reads them.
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

report_worst_slack -max -digits 3 > $final/timing.txt
report_worst_slack -min -digits 3 >> $final/timing.txt
report_tns -digits 3 >> $final/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $final/timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $final/timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $final/timing.txt
report_clock_latency -clock clk_core > $final/latency.txt
report_clock_latency -clock clk_fabric >> $final/latency.txt
report_design_area > $final/area.txt
report_cell_usage > $final/cells.txt

source flow/clock_sinks.tcl
write_clock_sinks $final/clock_sinks.tsv

# Transition at the SRAM pins, held under 0.35 ns
set macro_pins 0
set macro_worst 0.0
set macro_worst_pin {}
foreach pin [get_pins -of_objects [get_cells -quiet *u_macro]] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    incr macro_pins
    if {$slew > $macro_worst} {
        set macro_worst $slew
        set macro_worst_pin [get_full_name $pin]
    }
}
set report [open $final/macro_pins.txt w]
puts $report [format "SRAM input and clock pins: %d, largest transition %.3f ns at %s" $macro_pins $macro_worst $macro_worst_pin]
close $report

# Room for revision B
# Revision B cuts the transition limit to 0.9 ns and adds 20 ps of hold
# uncertainty, so the nets between 0.9 and 1.2 ns and the hold ends within
# 20 ps size its ECO.
# The held scan_en and test_mode trees are counted too, as sign-off reads
# their slew.
unset_case_analysis [get_ports {scan_en test_mode}]
set slow_nets 0
foreach net [get_nets *] {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > 0.9 && $worst <= 1.2} {
        incr slow_nets
    }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
set close_holds [llength [find_timing_paths -path_delay min -slack_max 0.020 -group_path_count 1000000 -endpoint_path_count 1]]
set instances 0
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        incr fillers
    } else {
        incr instances
    }
}
set report [open $final/revision_b.txt w]
puts $report "nets with a transition over 0.9 ns and up to 1.2 ns: $slow_nets"
puts $report "hold ends with under 20 ps of slack: $close_holds"
puts $report "instances without fill: $instances, 3% of them: [expr {int($instances * 0.03)}]"
puts $report "fill cells: $fillers"
close $report
