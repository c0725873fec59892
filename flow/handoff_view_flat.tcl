# Flat timing of the block's ports, and what the stub top's SDC takes from it

source flow/handoff_corner.tcl
source flow/handoff_view_slack.tcl

# Constraints as read
write_sdc -digits 6 $::env(HANDOFF_VIEW_FLAT_SDC)

# Clock arrivals at the budgets' reference pins
# A budget counts from the late arrival for setup at an input and for hold at
# an output, and from the early one otherwise, so the top needs both.
set sdc [open $::env(HANDOFF_VIEW_FLAT_SDC)]
set written [read $sdc]
close $sdc
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $written]]
set table [open $::env(HANDOFF_VIEW_ARRIVALS) w]
puts $table "pin\tclock\tearly_ns\tlate_ns"
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    with_output_to_variable text {report_arrival -digits 6 [get_pins $name]}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no rising clock arrival at reference pin $name: $text"
    }
    puts $table "$name\t$clock\t$early\t$late"
}
close $table

# Registers that the listed inputs reach
set table [open $::env(HANDOFF_VIEW_REACH) w]
puts $table "port\tregister\tpin\tclock\tsetup_slack_ns"
foreach name $::env(HANDOFF_VIEW_REACH_PORTS) {
    foreach path [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        puts $table [join [list $name [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin] \
            [get_name [get_property $path endpoint_clock]] [format %.4f [get_property $path slack]]] \t]
    }
}
close $table
