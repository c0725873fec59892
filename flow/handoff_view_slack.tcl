# Worst setup and hold slack of every data port, one row a port and check

proc port_worst_path {port direction delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc path_kind {path} {
    if {[$path is_path_delay]} {
        return path_delay
    }
    if {[$path is_output_delay]} {
        return output_delay
    }
    if {[$path is_check]} {
        return check
    }
    return other
}

proc name_or_dash {object} {
    if {$object eq "" || $object eq "NULL"} {
        return -
    }
    get_full_name $object
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set table [open $::env(HANDOFF_VIEW_SLACK) w]
puts $table "port\tdirection\tcheck\tslack_ns\tkind\tlaunch\tcapture\tcrpr_ns\tcapture_clock_ns\tinner_point\tconstant\treached"
set ports [dict create]
foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
}
foreach name [lsort [dict keys $ports]] {
    set port [dict get $ports $name]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} continue
    set constant [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    set reached -
    if {$direction eq "input"} {
        set reached [llength [get_fanout -from $port -endpoints_only]]
    }
    foreach {check delay} {setup max hold min} {
        set path [port_worst_path $port $direction $delay]
        if {$path eq ""} {
            puts $table [join [list $name $direction $check none - - - - - - $constant $reached] \t]
            continue
        }
        set inner [expr {$direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
        puts $table [join [list $name $direction $check [format %.4f [get_property $path slack]] [path_kind $path] \
            [name_or_dash [get_property $path startpoint_clock]] [name_or_dash [get_property $path endpoint_clock]] \
            [format %.4f [expr {[$path crpr] * 1e9}]] \
            [format %.4f [expr {([$path target_clk_arrival] - [$path target_clk_time]) * 1e9}]] \
            [name_or_dash $inner] $constant $reached] \t]
    }
}
close $table
