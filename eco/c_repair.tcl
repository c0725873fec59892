# Revision C repair of the patched nets: limits, setup and hold
#
# It runs twice: on the patched placement, with the patched nets estimated,
# and on the first route, with that route's extraction.

source flow/settings.tcl
source flow/route_settings.tcl
source flow/corner_views.tcl
source eco/settings.tcl
source eco/c_settings.tcl
source eco/c_room.tcl
read_db $revision_c/$::env(ECO_C_FROM)/$design.odb
set block [ord::get_db_block]

set reports $revision_c/$::env(ECO_C_TO)
file mkdir $reports

# Timing
# Nets with an extraction keep it. In the first run the patched nets were
# left out of revision B's files and are estimated from their places.
set ::clock_tree_built 1
read_sdc $func_sdc
read_sdc $revision_b_sdc
source $wire_rc
source flow/via_rc.tcl
set_routing_layers -signal $routing_layers
set_dont_use $repair_dont_use
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(ECO_C_SPEF)]
}
report_worst_slack -max -digits 3 > $reports/timing_before.txt
report_worst_slack -min -digits 3 >> $reports/timing_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $reports/timing_before.txt

# Fill of a routed layout goes first, because a locked filler stays.
remove_fillers

# Frozen objects
# Registers, macros, spare cells and every cell on a clock net keep their
# masters and places, so that no clock net changes. Other cells may be sized,
# revision B's ones only where a patched path runs through them, and are
# legalized after it. Clock and port nets keep their wires.
set new_cells [dict create]
foreach step {patch repair} {
    if {$step eq $::env(ECO_C_TO) || ![file exists $revision_c/$step/changes.txt]} continue
    foreach line [split [read [open $revision_c/$step/changes.txt]] \n] {
        if {[lindex $line 0] eq "added"} {
            dict set new_cells [lindex $line 1] [lindex $line 2]
        }
    }
}
set held {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set fixed [expr {[$master isBlock] || [$master isSequential] || [string match spare_* [$inst getName]]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set fixed 1
        }
    }
    if {$fixed} {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    } elseif {![dict exists $new_cells [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}

# Cells and connections, before and after the repair
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}
set before [cell_states]
global_route -start_incremental

# Limits, setup and hold
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
puts "slew, capacitance and fanout misses before repair: $limit_misses"
if {$limit_misses} {
    repair_design -slew_margin $eco_slew_margin
}
set setup_options {}
source $eco_setup_hook
set margin [expr {$::env(ECO_C_TO) eq "fix" ? $eco_fix_setup_margin : $eco_setup_margin}]
repair_timing -setup -setup_margin $margin {*}$setup_options
set hold_options {}
source $eco_hold_hook
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options
read_sdc $shift_sdc
read_sdc $revision_b_sdc
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options
read_sdc $func_sdc
read_sdc $revision_b_sdc
foreach clock {clk_core clk_fabric} {
    unset_input_delay -clock $clock [get_ports {rst_core_n rst_fabric_n}]
}

# Legal places for the repair's cells and the patch's resized ones, off the
# sites under clock wires (eco/c_room.tcl)
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set room [held_wire_blockages]
detailed_placement
remove_blockages $room
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# Nets to route again
set after [cell_states]
set touched [dict create]
set added 0
set resized 0
set moved 0
set lines {}
dict for {name state} $after {
    if {![dict exists $before $name]} {
        incr added
        lappend lines "added $name [lindex $state 0]"
        foreach {pin net} [lindex $state 4] {
            dict set touched $net $name
        }
        continue
    }
    set old [dict get $before $name]
    if {$state eq $old} continue
    if {[lindex $old 0] ne [lindex $state 0]} {
        incr resized
        lappend lines "resized $name [lindex $old 0] [lindex $state 0]"
    }
    if {[lrange $old 1 3] ne [lrange $state 1 3]} {
        incr moved
        lappend lines "moved $name [lrange $old 1 3] [lrange $state 1 3]"
    }
    if {[lrange $old 0 3] ne [lrange $state 0 3]} {
        set nets [concat [lindex $old 4] [lindex $state 4]]
    } else {
        set nets {}
        foreach {pin net} [lindex $old 4] {
            if {![dict exists [lindex $state 4] $pin] || [dict get [lindex $state 4] $pin] ne $net} {
                lappend nets $pin $net
            }
        }
        foreach {pin net} [lindex $state 4] {
            if {![dict exists [lindex $old 4] $pin] || [dict get [lindex $old 4] $pin] ne $net} {
                lappend nets $pin $net
            }
        }
    }
    foreach {pin net} $nets {
        dict set touched $net $name
    }
}
# Signal wires over the placed cells go too (eco/c_room.tcl).
set placed {}
dict for {name state} $after {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 3] ne [lrange $state 0 3]} {
        lappend placed [$block findInst $name]
    }
}
set released 0
foreach net [wires_over_cells $placed] {
    if {![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] released
        incr released
        lappend lines "released [$net getName]"
    }
}
puts "nets released over placed cells: $released"
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
        set cell [dict get $touched $name]
        error "the repair touched the clock net $name, on $cell: [dict get $before $cell] -> [dict get $after $cell]"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
    lappend lines "rerouted $name"
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

set report [open $reports/changes.txt w]
puts $report "cells added $added, resized $resized, moved $moved"
puts $report "nets routed again $rerouted"
puts $report [join $lines \n]
close $report
puts "repair: cells added $added, resized $resized, moved $moved; nets routed again $rerouted"

report_worst_slack -max -digits 3 > $reports/timing_after.txt
report_worst_slack -min -digits 3 >> $reports/timing_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $reports/timing_after.txt

# Dont_touch marks go back to those of revision B's cells, and the spares
foreach inst [$block getInsts] {
    set spare [string match spare_* [$inst getName]]
    set name [$inst getName]
    if {!$spare && [dict exists $new_cells $name] && [dict get $new_cells $name] ni [dict values $scan_twins]} {
        $inst setDoNotTouch 0
    }
}
write_db $reports/$design.odb
# The route starts from this DEF (scripts/def_hold_nets.py).
write_def $reports/$design.def
