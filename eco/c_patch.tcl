# Revision C: the stall counters patched into revision B's routed database

source flow/settings.tcl
source flow/route_settings.tcl
source eco/settings.tcl
source eco/c_settings.tcl
source eco/c_room.tcl
read_db $base/$design.odb
set db [ord::get_db]
set block [ord::get_db_block]

set reports $revision_c/patch
file mkdir $reports

# Cells and connections, before and after the patch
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

remove_fillers
set before [cell_states]
global_route -start_incremental

# Edits of the patch
# The patch names a net it makes by name, a port by its name, and any other
# net by the cell pin that drives it.
# Instances of wrapped cells keep escaped brackets in their names.
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "patch: no instance $name"
    }
    return $inst
}
proc find_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind first second
    switch $kind {
        new {
            set net [$block findNet [escaped $first]]
        }
        port {
            set net [[$block findBTerm $first] getNet]
        }
        pin {
            set net [[[find_inst $first] findITerm $second] getNet]
        }
    }
    if {$net eq "NULL"} {
        error "patch: no net for $reference"
    }
    return $net
}
proc place_new {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
# Revision B marks registers, clock nets and port nets dont_touch. The mark
# is lifted for each connection that the patch makes, and set again after it.
proc touch_connect {iterm net} {
    set inst [$iterm getInst]
    set inst_mark [$inst isDoNotTouch]
    set net_mark [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_mark [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_mark
    }
    $iterm connect $net
    $inst setDoNotTouch $inst_mark
    $net setDoNotTouch $net_mark
}
# New names keep brackets escaped, as the database holds the names that
# synthesis flattened.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}
proc patch_net {name} {
    odb::dbNet_create [ord::get_db_block] [escaped $name]
}
proc patch_register {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [escaped $name]]
    place_new $inst $x $y
    lappend ::new_registers $inst
}
proc patch_cell {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [escaped $name]]
    place_new $inst $x $y
}
proc patch_connect {name pin reference} {
    touch_connect [[find_inst $name] findITerm $pin] [find_net $reference]
}
proc patch_remove {name} {
    set inst [find_inst $name]
    if {[$inst isDoNotTouch]} {
        error "patch: $name is dont_touch and cannot be removed"
    }
    odb::dbInst_destroy $inst
}

set new_registers {}
source $revision_c/patch/patch.tcl
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "patch: [llength $new_registers] registers added"

# Spare cells
source eco/c_spares.tcl

# Clock leaves
# Each new register joins the leaf of the ungated clk_core tree whose buffer
# is nearest and that has room for another sink under the fanout limit of 8.
# No clock cell is added or moved.
proc clock_root {net} {
    set gated 0
    while 1 {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list [[lindex $bterms 0] getName] $gated]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list "" $gated]
        }
        set inst [$driver getInst]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            set gated 1
            set net [$clock getNet]
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return [list "" $gated]
        }
        set net [[lindex $inputs 0] getNet]
    }
}
proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_center {net} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [inst_center [$iterm getInst]] ix iy
        incr x $ix
        incr y $iy
        incr count
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}
proc nearest_net {nets inst} {
    lassign [inst_center $inst] x y
    set best ""
    set best_distance 0
    foreach net $nets {
        if {[sinks $net] >= 8} continue
        lassign [net_center $net] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && [$net getName] < [$best getName])} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no net with room for [$inst getName]"
    }
    return $best
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] in [dict values $scan_twins]} {
            incr flops
        }
    }
    if {$flops && [clock_root $net] eq {clk_core 0}} {
        lappend leaves $net
    }
}
puts "ungated clk_core leaves: [llength $leaves]"
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "clock leaf [$net getName] has no driver"
}
# New registers first go beside the buffer of the nearest ungated leaf with
# room, because the lanes' own leaves are mostly behind clock gates or full.
set reserved [dict create]
foreach net $leaves {
    dict set reserved $net [sinks $net]
}
foreach inst $new_registers {
    lassign [inst_center $inst] x y
    set leaf ""
    foreach net $leaves {
        if {[dict get $reserved $net] >= 8} continue
        lassign [inst_center [leaf_driver $net]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$leaf eq "" || $distance < $best} {
            set leaf $net
            set best $distance
        }
    }
    if {$leaf eq ""} {
        error "no clk_core leaf has room for [$inst getName]"
    }
    dict incr reserved $leaf
    $inst setLocation {*}[[leaf_driver $leaf] getLocation]
}

# Legal places
# Only the new cells move. Every other cell is locked for the legalizer and
# given back its status after it. Sites under clock wires are blocked, and
# signal wires over the new cells are routed again (eco/c_room.tcl).
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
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

# Clock pins of the new registers, once they are legal
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set longest 0
foreach inst $new_registers {
    lassign [inst_center $inst] x y
    set leaf ""
    foreach net $leaves {
        if {[sinks $net] >= 8} continue
        lassign [inst_center [leaf_driver $net]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$leaf eq "" || $distance < $best} {
            set leaf $net
            set best $distance
        }
    }
    if {$leaf eq ""} {
        error "no clk_core leaf has room for [$inst getName]"
    }
    if {$best > $leaf_reach * $units} {
        error "the nearest clk_core leaf with room is [expr {$best / $units}] um from [$inst getName], over $leaf_reach um"
    }
    touch_connect [$inst findITerm CLK] $leaf
    set longest [expr {max($longest, $best)}]
    puts "clock [$inst getName]: [$leaf getName], [expr {$best / $units}] um from its buffer"
}
puts "clock leaves: the farthest new sink is [expr {$longest / $units}] um from its buffer"

# Scan
# Each new register takes scan_en from the nearest net of its tree with room,
# and goes into the nearest clk_core chain just ahead of the nearest chain
# flop, whose scan input it then drives.
set enables {}
set chain_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $scan_twins] || $inst in $new_registers} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [lindex [clock_root $clock] 0] ne "clk_core"} continue
    set enable [[$inst findITerm SCE] getNet]
    if {$enable ne "NULL" && $enable ni $enables} {
        lappend enables $enable
    }
    lappend chain_flops $inst
}
set stitch [open $reports/stitch.txt w]
foreach inst $new_registers {
    touch_connect [$inst findITerm SCE] [nearest_net $enables $inst]
    lassign [inst_center $inst] x y
    set next ""
    set next_distance 0
    foreach flop $chain_flops {
        set scan_net [[$flop findITerm SCD] getNet]
        if {$scan_net eq "NULL" || [sinks $scan_net] >= 8} continue
        lassign [inst_center $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$next eq "" || $distance < $next_distance} {
            set next $flop
            set next_distance $distance
        }
    }
    set scan_net [[$next findITerm SCD] getNet]
    touch_connect [$inst findITerm SCD] $scan_net
    touch_connect [$next findITerm SCD] [[$inst findITerm Q] getNet]
    lappend chain_flops $inst
    puts $stitch "[$inst getName] ahead of [$next getName]"
}
close $stitch

# Nets to route again
# Every net on a new, removed or moved cell, and every net that gained or lost
# a pin, loses its wires. Clock leaves that gained a sink are among them.
set after [cell_states]
set touched [dict create]
set lines {}
set added 0
set removed 0
set moved 0
dict for {name state} $after {
    if {![dict exists $before $name]} {
        incr added
        lappend lines "added $name [lindex $state 0]"
        foreach {pin net} [lindex $state 4] {
            dict set touched $net 1
        }
        continue
    }
    set old [dict get $before $name]
    if {$state eq $old} continue
    if {[lrange $old 0 3] ne [lrange $state 0 3]} {
        incr moved
        lappend lines "moved $name [lrange $old 0 3] [lrange $state 0 3]"
        foreach {pin net} [concat [lindex $old 4] [lindex $state 4]] {
            dict set touched $net 1
        }
        continue
    }
    foreach {pin net} [lindex $old 4] {
        if {![dict exists [lindex $state 4] $pin] || [dict get [lindex $state 4] $pin] ne $net} {
            dict set touched $net 1
        }
    }
    foreach {pin net} [lindex $state 4] {
        if {![dict exists [lindex $old 4] $pin] || [dict get [lindex $old 4] $pin] ne $net} {
            dict set touched $net 1
        }
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        incr removed
        lappend lines "removed $name [lindex $state 0]"
        foreach {pin net} [lindex $state 4] {
            dict set touched $net 1
        }
    }
}
# Signal wires over the new cells go too (eco/c_room.tcl).
set placed_new {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend placed_new $inst
    }
}
set released 0
foreach net [wires_over_cells $placed_new] {
    if {![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] 1
        incr released
        lappend lines "released [$net getName]"
    }
}
puts "nets released over new cells: $released"
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
    lappend lines "rerouted $name"
}
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

set report [open $reports/changes.txt w]
puts $report "cells added $added, removed $removed, moved $moved"
puts $report "nets routed again $rerouted"
puts $report [join $lines \n]
close $report
puts "cells added $added, removed $removed, moved $moved; nets routed again $rerouted"

# Checkpoint, with the netlist whose scan connections give the new order
write_db $reports/$design.odb
write_verilog $reports/$design.v
