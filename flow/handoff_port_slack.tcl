# Worst setup and hold slack of each port group at one corner
#
# A group is a bus or a single port. The table also gives the clock edges that
# the SDC's port budgets counted from, where it set them through variables.

source flow/handoff_corner.tcl

proc worst_slack {direction ports delay} {
    set paths [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    format %.4f $worst
}

# Port groups
set groups [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in {clk_core clk_fabric} || $direction ni {input output}} continue
    regsub {\[[0-9]+\]$} $name {} bus
    dict lappend groups "$bus $direction" $port
}

set table [open $::env(HANDOFF_PORT_SLACK) w]
puts $table "# corner $corner, constraints $::env(HANDOFF_SDC)"
puts $table "group\tdirection\tports\tsetup_ns\thold_ns"
foreach key [lsort [dict keys $groups]] {
    lassign $key bus direction
    set ports [dict get $groups $key]
    set side [expr {$direction eq "input" ? "from" : "to"}]
    puts $table "$bus\t$direction\t[llength $ports]\t[worst_slack $side $ports max]\t[worst_slack $side $ports min]"
}

# Clock edges of the port budgets, with pins by name
foreach variable {core_edge fabric_edge} {
    if {[info exists ::$variable]} {
        set edge {}
        foreach {option value} [set ::$variable] {
            if {$option eq "-reference_pin"} {
                set value [get_full_name $value]
            }
            lappend edge $option $value
        }
        puts $table "edge\t$variable\t$edge"
    }
}
close $table
