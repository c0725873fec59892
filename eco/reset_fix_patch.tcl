# Reset-crossing fix of the register handshake, made with revision C's spare cells
#
# Only connections change. The handshake's registers and nets are found by
# their RTL names, the gates between them by what they connect. The changes
# file lists every pin that joins or leaves a net, for the route of the
# branches, and the spares table every spare weighed for each new cell.

source flow/settings.tcl
source flow/route_settings.tcl
source flow/corner_views.tcl
source eco/settings.tcl
source $::env(STEPPING_SETTINGS)
read_db $start/$design.odb
set block [ord::get_db_block]

# The start's clock arrivals, for the choice of clock nets
foreach corner {slow fast} {
    read_spef -corner $corner $start/${design}_$corner.spef
}
set ::clock_tree_built 1
foreach sdc $func_sdc {read_sdc $sdc}
read_sdc $revision_b_sdc

set reports $stepping_build/patch
file mkdir $reports
set changes [open $reports/changes.tsv w]
puts $changes "change\tnet\tinstance\tpin"
set weighed [open $reports/spares.tsv w]
puts $weighed "cell\tmaster\tspare\tdistance_um\tchosen"

# Registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]+_$} [string map {\\ {}} [$inst getName]] -> name]} {
        dict set registers $name $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "patch: no register $name"
    }
    return [dict get $::registers $name]
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "patch: [$inst getName]/$pin is not connected"
    }
    return $net
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "patch: [$inst getName] has no output"
}
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc um {length} {
    format %.1f [expr {$length / 1000.0}]
}

# The gate that compares a synchronizer's output with its seen copy
proc comparator {synced seen} {
    foreach iterm [loads $synced] {
        set inst [$iterm getInst]
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] eq $seen} {
                if {![string match sg13g2_xor2_* [[$inst getMaster] getName]]} {
                    error "patch: [$inst getName] compares [$synced getName] with [$seen getName] as\
                        [[$inst getMaster] getName], where an XOR was expected"
                }
                return $inst
            }
        }
    }
    error "patch: no gate compares [$synced getName] with [$seen getName]"
}

# Buffered and inverted copies of a signal
# Nets of the same signal as a net through buffers, delay cells and
# inverters, each with its polarity (1 true, 0 inverted).
proc signal_family {net polarity} {
    set family [list $net $polarity]
    foreach iterm [loads $net] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend family {*}[signal_family [output_net [$iterm getInst]] $polarity]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend family {*}[signal_family [output_net [$iterm getInst]] [expr {!$polarity}]]
        }
    }
    return $family
}

# The tree of copies that a net belongs to, from its root, with the polarity
# of the net itself
proc signal_tree {net} {
    set polarity 1
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [pin_net $driver A]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [pin_net $driver A]
            set polarity [expr {!$polarity}]
        } else {
            break
        }
    }
    return [list [signal_family $net 1] $polarity]
}

proc room {net added} {
    expr {[llength [loads $net]] + $added <= $::max_fanout}
}

# The member of a family of one polarity with room for the sinks added and a
# pin nearest a place
proc nearest_member {family polarity place added} {
    set best ""
    foreach {net member_polarity} $family {
        if {$member_polarity != $polarity || ![room $net $added]} continue
        foreach iterm [$net getITerms] {
            set length [distance [center [$iterm getInst]] $place]
            if {$best eq "" || $length < $best_length} {
                set best $net
                set best_length $length
            }
        }
    }
    if {$best eq ""} {
        error "patch: no net of polarity $polarity in the family of [[lindex $family 0] getName] has room for $added sinks"
    }
    return $best
}

# Spares
# Of the spares of a master in a cluster that the change has not used yet,
# the one with the least sum of distances to the places that it joins. A
# place is a point, or a family of nets as {family FAMILY POLARITY ADDED},
# counted to the pin of the nearest member with room.
set used {}
proc reach {place point} {
    if {[lindex $place 0] eq "family"} {
        lassign $place - family polarity added
        set member [nearest_member $family $polarity $point $added]
        set best ""
        foreach iterm [$member getITerms] {
            set length [distance [center [$iterm getInst]] $point]
            if {$best eq "" || $length < $best} {
                set best $length
            }
        }
        return $best
    }
    return [distance $place $point]
}
proc take_spare {cell cluster master places} {
    global used weighed
    set best ""
    set weights {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_${cluster}_* [$inst getName]] || [[$inst getMaster] getName] ne $master
                || [lsearch -exact $used $inst] >= 0 || [lsearch -exact $::spares_avoided [$inst getName]] >= 0} continue
        set length 0
        foreach place $places {
            incr length [reach $place [center $inst]]
        }
        lappend weights [list $inst $length]
        if {$best eq "" || $length < $best_length} {
            set best $inst
            set best_length $length
        }
    }
    if {$best eq ""} {
        error "patch: no $master spare left in cluster $cluster"
    }
    foreach weight [lsort -integer -index 1 $weights] {
        lassign $weight inst length
        puts $weighed "$cell\t$master\t[$inst getName]\t[um $length]\t[expr {$inst eq $best ? {yes} : {}}]"
    }
    lappend used $best
    $best setDoNotTouch 0
    puts "spare $cell: [$best getName] ($master), [um $best_length] um to its [llength $places] connections"
    return $best
}

# Cells and nets whose pins move are released from dont_touch for the edit
# and held again afterwards.
set touched {}
set touched_nets {}
proc release {object} {
    if {[$object isDoNotTouch]} {
        lappend ::touched_nets $object
        $object setDoNotTouch 0
    }
}
proc move_pin {iterm net} {
    global changes touched
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
        lappend touched $inst
        $inst setDoNotTouch 0
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        release $old
        puts $changes "lose\t[$old getName]\t[$inst getName]\t[[$iterm getMTerm] getName]"
        $iterm disconnect
    }
    release $net
    $iterm connect $net
    puts $changes "gain\t[$net getName]\t[$inst getName]\t[[$iterm getMTerm] getName]"
}
proc new_net {name} {
    global changes
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "patch: a net $name exists already"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    puts $changes "new\t$name\t\t"
    return $net
}
proc drive {inst pin name} {
    set net [new_net $name]
    move_pin [$inst findITerm $pin] $net
    return $net
}

# Loads of a net that are not scan inputs
proc functional_loads {net} {
    set found {}
    foreach iterm [loads $net] {
        if {[[$iterm getMTerm] getName] ne "SCD"} {
            lappend found $iterm
        }
    }
    return $found
}
proc places_of {iterms} {
    set found {}
    foreach iterm $iterms {
        lappend found [center [$iterm getInst]]
    }
    return $found
}
proc require {iterms iterm what} {
    if {[lsearch -exact $iterms $iterm] < 0} {
        error "patch: $what ([pin_name $iterm]) is not among the loads that move"
    }
}

# Core end: the handshake as found
set request_second [pin_net [register [lindex $request_sync_stages 1]] Q]
set seen [register $request_seen]
set request_compare [comparator $request_second [pin_net $seen Q]]
set request_new [output_net $request_compare]
set access_register [register $access]
set acknowledge_register [register $acknowledge]
set acknowledge_next [pin_net $acknowledge_register D]
set flush [pin_net [register $flush_register] Q]
lassign [signal_tree $flush] flush_family flush_polarity
lassign [signal_tree [pin_net [register $core_reset_reference] RESET_B]] core_reset_family core_reset_polarity

set synced_loads [functional_loads $request_second]
require $synced_loads [$seen findITerm D] "request_seen's D"
require $synced_loads [$request_compare findITerm A] "the compare gate's input"
set new_loads [loads $request_new]
require $new_loads [$access_register findITerm D] "access's D"
set core_reset_loads {}
foreach name [concat $request_sync_stages [list $request_seen $access]] {
    lappend core_reset_loads [[register $name] findITerm RESET_B]
}
set handshake_reset [pin_net $access_register RESET_B]
if {[lsearch -exact [dict keys [dict create {*}$core_reset_family]] $handshake_reset] >= 0} {
    error "patch: [$handshake_reset getName] at access's RESET_B is a net of the core reset tree already"
}
puts "core end: request [$request_second getName], compare [$request_compare getName], request_new [$request_new getName],\
    acknowledge D [$acknowledge_next getName], flush [$flush getName], handshake reset [$handshake_reset getName]"

# Core end: spares
# The third request stage and the flush delay first, then the mask's NOR,
# the two AND gates and the reset buffer, each against the places it joins.
set synced_stage [take_spare request_synced $core_cluster sg13g2_sdfrbpq_1 \
    [concat [list [center [register [lindex $request_sync_stages 1]]]] [places_of $synced_loads]]]
set mask_places [places_of [concat $new_loads [list [$acknowledge_register findITerm D]]]]
set flush_delay [take_spare flush_delay $core_cluster sg13g2_sdfrbpq_1 \
    [concat [list [list family $flush_family $flush_polarity 2]] $mask_places]]
set mask [take_spare mask_n $core_cluster sg13g2_nor2_1 \
    [concat [list [list family $flush_family $flush_polarity 1] [center $flush_delay]] $mask_places]]
set access_gate [take_spare access_next $core_cluster sg13g2_and2_1 \
    [concat [list [center $request_compare] [center $mask]] [places_of $new_loads]]]
foreach iterm [$acknowledge_next getITerms] {
    if {[$iterm isOutputSignal]} {
        set acknowledge_source [$iterm getInst]
    }
}
set acknowledge_gate [take_spare acknowledge_next $core_cluster sg13g2_and2_1 \
    [list [center $acknowledge_source] [center $mask] [center $acknowledge_register]]]
set core_reset_places [concat [list [list family $core_reset_family $core_reset_polarity 1]] \
    [places_of $core_reset_loads] [list [center $synced_stage] [center $flush_delay]]]
set core_reset_buffer [take_spare core_reset $core_cluster sg13g2_buf_2 $core_reset_places]

# Core end: connections
set synced [drive $synced_stage Q eco_request_synced]
move_pin [$synced_stage findITerm D] $request_second
foreach iterm $synced_loads {
    move_pin $iterm $synced
}
move_pin [$flush_delay findITerm D] [nearest_member $flush_family $flush_polarity [center $flush_delay] 2]
set delayed [drive $flush_delay Q eco_flush_delay]
move_pin [$mask findITerm A] [nearest_member $flush_family $flush_polarity [center $mask] 1]
move_pin [$mask findITerm B] $delayed
set mask_n [drive $mask Y eco_mask_n]
set gated_new [drive $access_gate X eco_access_next]
move_pin [$access_gate findITerm A] $request_new
move_pin [$access_gate findITerm B] $mask_n
foreach iterm $new_loads {
    move_pin $iterm $gated_new
}
set gated_acknowledge [drive $acknowledge_gate X eco_acknowledge_next]
move_pin [$acknowledge_gate findITerm A] $acknowledge_next
move_pin [$acknowledge_gate findITerm B] $mask_n
move_pin [$acknowledge_register findITerm D] $gated_acknowledge
set core_reset_source [nearest_member $core_reset_family $core_reset_polarity [center $core_reset_buffer] 1]
move_pin [$core_reset_buffer findITerm A] $core_reset_source
set core_reset [drive $core_reset_buffer X eco_core_reset]
foreach iterm [concat $core_reset_loads [list [$synced_stage findITerm RESET_B] [$flush_delay findITerm RESET_B]]] {
    move_pin $iterm $core_reset
}
puts "core reset: [$core_reset_buffer getName] from [$core_reset_source getName], RESET_B of\
    [llength $core_reset_loads] handshake registers and the two new flops"

# Fabric end: the handshake as found
set acknowledge_second [pin_net [register [lindex $acknowledge_sync_stages 1]] Q]
set acknowledge_seen_register [register $acknowledge_seen]
set acknowledge_compare [comparator $acknowledge_second [pin_net $acknowledge_seen_register Q]]
set acknowledged [output_net $acknowledge_compare]
set core_in_reset [pin_net [register $core_in_reset_register] Q]
lassign [signal_tree $core_in_reset] core_in_reset_family core_in_reset_polarity
lassign [signal_tree [pin_net [register $fabric_reset_reference] RESET_B]] fabric_reset_family fabric_reset_polarity

set acknowledge_loads [functional_loads $acknowledge_second]
require $acknowledge_loads [$acknowledge_seen_register findITerm D] "acknowledge_seen's D"
require $acknowledge_loads [$acknowledge_compare findITerm A] "the compare gate's input"
set acknowledged_loads [loads $acknowledged]
set held_loads [functional_loads $core_in_reset]
if {![llength $held_loads]} {
    error "patch: [$core_in_reset getName] has no functional load"
}
set fabric_reset_loads {}
foreach name [concat $acknowledge_sync_stages [list $acknowledge_seen]] {
    lappend fabric_reset_loads [[register $name] findITerm RESET_B]
}
set stream_reset [pin_net $acknowledge_seen_register RESET_B]
if {[lsearch -exact [dict keys [dict create {*}$fabric_reset_family]] $stream_reset] >= 0} {
    error "patch: [$stream_reset getName] at acknowledge_seen's RESET_B is a net of the fabric reset tree already"
}
puts "fabric end: acknowledge [$acknowledge_second getName], compare [$acknowledge_compare getName],\
    acknowledged [$acknowledged getName], core_in_reset [$core_in_reset getName] with [llength $held_loads] loads,\
    stream reset [$stream_reset getName]"

# Fabric end: spares
set acknowledge_stage [take_spare acknowledge_synced $fabric_cluster sg13g2_sdfrbpq_1 \
    [concat [list [center [register [lindex $acknowledge_sync_stages 1]]]] [places_of $acknowledge_loads]]]
set held_places [places_of [concat $held_loads $acknowledged_loads]]
set core_in_reset_delay [take_spare core_in_reset_delay $fabric_cluster sg13g2_sdfrbpq_1 \
    [concat [list [list family $core_in_reset_family $core_in_reset_polarity 2]] $held_places]]
set hold [take_spare held_n $fabric_cluster sg13g2_nor2_1 \
    [concat [list [list family $core_in_reset_family $core_in_reset_polarity 1] [center $core_in_reset_delay]] $held_places]]
set hold_inverter [take_spare held $fabric_cluster sg13g2_inv_1 [concat [list [center $hold]] [places_of $held_loads]]]
set acknowledged_gate [take_spare acknowledged $fabric_cluster sg13g2_and2_1 \
    [concat [list [center $acknowledge_compare] [center $hold]] [places_of $acknowledged_loads]]]
set fabric_reset_places [concat [list [list family $fabric_reset_family $fabric_reset_polarity 1]] \
    [places_of $fabric_reset_loads] [list [center $acknowledge_stage] [center $core_in_reset_delay]]]
set fabric_reset_buffer [take_spare fabric_reset $fabric_cluster sg13g2_buf_2 $fabric_reset_places]

# Fabric end: connections
set acknowledge_synced [drive $acknowledge_stage Q eco_acknowledge_synced]
move_pin [$acknowledge_stage findITerm D] $acknowledge_second
foreach iterm $acknowledge_loads {
    move_pin $iterm $acknowledge_synced
}
move_pin [$core_in_reset_delay findITerm D] \
    [nearest_member $core_in_reset_family $core_in_reset_polarity [center $core_in_reset_delay] 2]
set reset_delayed [drive $core_in_reset_delay Q eco_core_in_reset_delay]
move_pin [$hold findITerm A] [nearest_member $core_in_reset_family $core_in_reset_polarity [center $hold] 1]
move_pin [$hold findITerm B] $reset_delayed
set held_n [drive $hold Y eco_held_n]
move_pin [$hold_inverter findITerm A] $held_n
set held [drive $hold_inverter Y eco_held]
foreach iterm $held_loads {
    move_pin $iterm $held
}
set gated_acknowledged [drive $acknowledged_gate X eco_acknowledged]
move_pin [$acknowledged_gate findITerm A] $acknowledged
move_pin [$acknowledged_gate findITerm B] $held_n
foreach iterm $acknowledged_loads {
    move_pin $iterm $gated_acknowledged
}
set fabric_reset_source [nearest_member $fabric_reset_family $fabric_reset_polarity [center $fabric_reset_buffer] 1]
move_pin [$fabric_reset_buffer findITerm A] $fabric_reset_source
set fabric_reset [drive $fabric_reset_buffer X eco_fabric_reset]
foreach iterm [concat $fabric_reset_loads [list [$acknowledge_stage findITerm RESET_B] [$core_in_reset_delay findITerm RESET_B]]] {
    move_pin $iterm $fabric_reset
}
puts "fabric reset: [$fabric_reset_buffer getName] from [$fabric_reset_source getName], RESET_B of\
    [llength $fabric_reset_loads] handshake registers and the two new flops"

# Clock
# The estimate table lists, for each spare flop, the clock nets it can join
# with their estimated arrival change. A net whose earliest arrival comes
# more than the flop's clock_lead before the earliest arrival at the registers that the
# new flop feeds is left out, since the short paths into them would miss
# hold, a net whose latest arrival comes more than clock_window before the
# clock's latest sink, since the new sink would widen the skew past its
# limit, and nets of the macros' clocks and nets beyond clock_reach. Of the rest, the two new flops of a clock take the pair of nets, or
# one net together, whose worst change (the sum where they share) is least,
# unless clock_joins names a net for a flop.
set estimates [dict create]
set channel [open $stepping_build/clock/leaf_choice.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] flop clock net master sinks - branch estimate landing
    dict lappend estimates $flop,$clock [list $net $master $sinks $branch $estimate $landing]
}
close $channel
proc early_arrival {pin} {
    get_property [get_pins $pin] arrival_min_rise
}
proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [early_arrival [pin_name $iterm]]
        }
    }
    error "patch: [$net getName] has no driver"
}
proc late_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}
# The latest arrival at any register of a clock, which the skew limit counts from
proc latest_sink {clock} {
    set latest 0
    foreach pin [all_registers -clock_pins] {
        foreach pin_clock [get_property $pin clocks] {
            if {[get_name $pin_clock] eq $clock} {
                set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
            }
        }
    }
    return $latest
}
proc capture_arrival {registers} {
    set earliest ""
    foreach name $registers {
        set arrival [early_arrival [[register $name] getName]/CLK]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    return $earliest
}
proc clock_options {flop clock registers lead} {
    set name [$flop getName]
    if {![dict exists $::estimates $name,$clock]} {
        error "patch: no clock net of $clock for $name in the estimate table"
    }
    set rows [dict get $::estimates $name,$clock]
    if {[dict exists $::clock_joins $name]} {
        set rows [lsearch -all -inline -index 0 $rows [dict get $::clock_joins $name]]
        if {![llength $rows]} {
            error "patch: [dict get $::clock_joins $name] is no clock net that $name can join"
        }
        return $rows
    }
    set capture [capture_arrival $registers]
    set earliest [expr {[dict get $::latest_sinks $clock] - $::clock_window}]
    set options {}
    foreach row [lsort -real -index 4 $rows] {
        set net [[ord::get_db_block] findNet [lindex $row 0]]
        if {[lindex $row 3] > $::clock_reach || [macro_clock $net]} continue
        set arrival [net_arrival $net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set late [late_arrival [pin_name $iterm]]
            }
        }
        if {$arrival >= $capture - $lead && $late >= $earliest} {
            lappend options [concat $row [list $arrival]]
        }
        if {[llength $options] == 10} break
    }
    if {![llength $options]} {
        error "patch: no clock net of $clock within $::clock_reach um of $name arrives within $lead ns of its capture registers"
    }
    puts [format "clock options of %s, capture registers from %.3f ns:" $name $capture]
    foreach row [lrange $options 0 2] {
        puts [format "  %s, %s um, about %s ps, from %.3f ns" [lindex $row 0] [lindex $row 3] [lindex $row 4] [lindex $row 6]]
    }
    return $options
}
proc macro_clock {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}
set latest_sinks [dict create clk_core [latest_sink clk_core] clk_fabric [latest_sink clk_fabric]]
puts [format "latest sinks: clk_core %.3f ns, clk_fabric %.3f ns" [dict get $latest_sinks clk_core] [dict get $latest_sinks clk_fabric]]
set core_captures [list $request_seen $access $acknowledge]
set fabric_captures [concat $acknowledge_sync_stages [list $acknowledge_seen]]
foreach {clock first first_cell second second_cell captures} [list \
        clk_core $synced_stage request_synced $flush_delay flush_delay $core_captures \
        clk_fabric $acknowledge_stage acknowledge_synced $core_in_reset_delay core_in_reset_delay $fabric_captures] {
    set best ""
    set first_options [clock_options $first $clock $captures [dict get $clock_lead $first_cell]]
    set second_options [clock_options $second $clock $captures [dict get $clock_lead $second_cell]]
    foreach one $first_options {
        foreach two $second_options {
            if {[lindex $one 0] eq [lindex $two 0]} {
                if {[lindex $one 2] + 2 > $max_fanout} continue
                set worst [expr {[lindex $one 4] + [lindex $two 4]}]
            } else {
                set worst [expr {max([lindex $one 4], [lindex $two 4])}]
            }
            if {$best eq "" || $worst < $best_worst} {
                set best [list $one $two]
                set best_worst $worst
            }
        }
    }
    foreach flop [list $first $second] choice $best {
        lassign $choice net master sinks branch estimate landing
        set leaf [$block findNet $net]
        if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} {
            error "patch: $net is no clock net"
        }
        move_pin [$flop findITerm CLK] $leaf
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        puts "clock [$flop getName]: $net, [um [distance [center $flop] [center $buffer]]] um from its buffer,\
            a branch of about $branch um landing on $landing, estimate $estimate ps ($master, $sinks sinks)"
    }
    puts "clock $clock: worst estimated change [format %.2f $best_worst] ps"
}

foreach object [concat $used $touched $touched_nets] {
    $object setDoNotTouch 1
}
close $changes
close $weighed
puts "patch: [llength $used] spare cells used, no cell added, removed or moved"
write_db $reports/$design.odb
write_def $reports/$design.def
