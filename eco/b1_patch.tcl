# Revision B1: the reset-crossing fix added to revision B's routed database

source flow/settings.tcl
source flow/route_settings.tcl
source eco/settings.tcl
source eco/b1_settings.tcl
source flow/corner_views.tcl
source eco/c_room.tcl
read_db $base/$design.odb
set db [ord::get_db]
set block [ord::get_db_block]
set units [[$db getTech] getDbUnitsPerMicron]

set reports $revision_b1/patch
file mkdir $reports
set changes {}

# Queries
proc find_net {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [[ord::get_db_block] findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "patch: no net $name"
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "patch: net [$net getName] has no driver"
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "patch: [$inst getName] has no output"
}
# The register whose output is the net of this name
proc register_of {name} {
    set inst [[net_driver [find_net $name]] getInst]
    if {![[$inst getMaster] isSequential]} {
        error "patch: $name is not driven by a register"
    }
    return $inst
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "patch: [$inst getName]/$pin is not connected"
    }
    return $net
}
proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}
# A pin on the scan path: a scan data input, or a buffer whose loads all are,
# as repair leaves on a long scan hop. Such loads stay on the old net.
proc scan_path {iterm} {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return 1
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
        return 0
    }
    set loads [input_loads [output_net $inst]]
    if {![llength $loads]} {
        return 0
    }
    foreach load $loads {
        if {![scan_path $load]} {
            return 0
        }
    }
    return 1
}
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc mean_center {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [center $inst] cx cy
        incr x $cx
        incr y $cy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Edits
# Every pin that joins or leaves a net goes to the change list, from which
# the route of the change is prepared. Revision B marks registers, clock nets
# and port nets dont_touch: the mark is lifted for each edit and set again.
proc record {change net {inst ""} {pin ""}} {
    lappend ::changes [list $change $net $inst $pin]
}
proc move_pin {iterm net} {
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
        record lose [$old getName] [$inst getName] [[$iterm getMTerm] getName]
    }
    $iterm connect $net
    record gain [$net getName] [$inst getName] [[$iterm getMTerm] getName]
    $inst setDoNotTouch $inst_mark
    $net setDoNotTouch $net_mark
}
proc new_net {name {type SIGNAL}} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "patch: a net $name is already there"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType $type
    record new $name
    return $net
}
set added {}
proc new_cell {name master place output} {
    global added
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "patch: a cell $name is already there"
    }
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    if {$output ne ""} {
        move_pin [$inst findITerm [lindex $output 0]] [lindex $output 1]
    }
    lappend added $inst
    return $inst
}

# Core end of the handshake
set request_second [find_net u_register_file.u_request_sync.stage_second]
set request_first_flop [register_of u_register_file.u_request_sync.stage_first]
set request_second_flop [[net_driver $request_second] getInst]
set request_seen_flop [register_of u_register_file.request_seen]
set access_flop [register_of u_register_file.access]
set acknowledge_flop [register_of u_register_file.acknowledge]
set request_new [pin_net $access_flop D]
set compare [[net_driver $request_new] getInst]
set compare_inputs {}
foreach iterm [$compare getITerms] {
    if {[$iterm isInputSignal]} {
        lappend compare_inputs [[$iterm getNet] getName]
    }
}
if {[lsort $compare_inputs] ne [lsort [list [$request_second getName] [[output_net $request_seen_flop] getName]]]} {
    error "patch: access/D is not the compare of the request synchronizer and request_seen"
}
set acknowledge_next [pin_net $acknowledge_flop D]
set flush [find_net u_flush_sync.stage_second]
set handshake_reset [pin_net $request_seen_flop RESET_B]
set core_side [list $request_second_flop $request_seen_flop $access_flop $acknowledge_flop $compare]
puts "core handshake: request_new [$request_new getName] from [$compare getName], acknowledge next state\
    [$acknowledge_next getName], combined reset [$handshake_reset getName]"

# Fabric end of the handshake
set acknowledge_second [find_net u_ahb_slave.u_acknowledge_sync.stage_second]
set acknowledge_first_flop [register_of u_ahb_slave.u_acknowledge_sync.stage_first]
set acknowledge_second_flop [[net_driver $acknowledge_second] getInst]
set acknowledge_seen_flop [register_of u_ahb_slave.acknowledge_seen]
set acknowledge_seen [output_net $acknowledge_seen_flop]
set acknowledged ""
foreach iterm [input_loads $acknowledge_second] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} continue
    foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] eq $acknowledge_seen} {
            set acknowledged [output_net $inst]
            set acknowledged_gate $inst
        }
    }
}
if {$acknowledged eq ""} {
    error "patch: no gate compares the acknowledge synchronizer with acknowledge_seen"
}
# Synthesis may give the compare either polarity
set acknowledged_master [[$acknowledged_gate getMaster] getName]
if {[string match sg13g2_xor2_* $acknowledged_master]} {
    set acknowledged_inverted 0
} elseif {[string match sg13g2_xnor2_* $acknowledged_master]} {
    set acknowledged_inverted 1
} else {
    error "patch: the acknowledge compare is a $acknowledged_master, neither an XOR nor an XNOR"
}
set core_in_reset [find_net u_core_in_reset_sync.stage_second]
set fabric_side [list $acknowledge_second_flop $acknowledge_seen_flop $acknowledged_gate]
foreach iterm [input_loads $core_in_reset] {
    if {![scan_path $iterm]} {
        lappend fabric_side [$iterm getInst]
    }
}
puts "fabric handshake: acknowledged [$acknowledged getName] from [$acknowledged_gate getName]\
    ($acknowledged_master), combined reset [[pin_net $acknowledge_seen_flop RESET_B] getName]"

# Reset trees
# A domain's reset tree is every net that its reset root reaches through
# buffers. The root is found from a register that RTL clears by that domain's
# reset alone: the flush synchronizer (core) and the core-reset synchronizer
# (fabric).
proc reset_root {net} {
    while 1 {
        set inst [[net_driver $net] getInst]
        if {![is_buffer $inst]} {
            return $net
        }
        set net [pin_net $inst A]
    }
}
proc reset_tree {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [input_loads [lindex $nets $index]] {
            if {[is_buffer [$iterm getInst]]} {
                lappend nets [output_net [$iterm getInst]]
            }
        }
    }
    return $nets
}
set core_reset_tree [reset_tree [reset_root [pin_net [register_of u_flush_sync.stage_first] RESET_B]]]
set fabric_reset_tree [reset_tree [reset_root [pin_net [register_of u_core_in_reset_sync.stage_first] RESET_B]]]
if {$handshake_reset in $core_reset_tree || [pin_net $acknowledge_seen_flop RESET_B] in $fabric_reset_tree} {
    error "patch: the handshake is already on its own domain's reset"
}
puts "reset trees: core [llength $core_reset_tree] nets, fabric [llength $fabric_reset_tree] nets"

# Core cells
# Third request stage, the flush delay, the mask and the masked request and
# acknowledge. Each AND gate starts at the gate whose output it takes over,
# so that the output net, which is routed again, stays short.
remove_fillers
set core_place [mean_center $core_side]
set request_synced [new_net u_register_file.request_synced]
set flush_delay [new_net u_register_file.flush_delay]
set mask_n [new_net eco_b1_mask_n_net]
set request_new_masked [new_net eco_b1_request_new_net]
set acknowledge_masked [new_net eco_b1_acknowledge_next_net]
foreach iterm [input_loads $request_second] {
    if {![scan_path $iterm]} {
        move_pin $iterm $request_synced
    }
}
set request_third [new_cell {u_register_file.request_synced$_DFF_PN0_} $b1_register $core_place [list Q $request_synced]]
move_pin [$request_third findITerm D] $request_second
set delay_first [new_cell {u_register_file.flush_delay$_DFF_PN0_} $b1_register $core_place [list Q $flush_delay]]
move_pin [$delay_first findITerm D] $flush
set mask [new_cell eco_b1_mask $b1_nor2 $core_place [list Y $mask_n]]
move_pin [$mask findITerm A] $flush
move_pin [$mask findITerm B] $flush_delay
foreach iterm [input_loads $request_new] {
    move_pin $iterm $request_new_masked
}
set request_gate [new_cell eco_b1_request_new $b1_and2 [center $compare] [list X $request_new_masked]]
move_pin [$request_gate findITerm A] $request_new
move_pin [$request_gate findITerm B] $mask_n
move_pin [$acknowledge_flop findITerm D] $acknowledge_masked
set acknowledge_gate [new_cell eco_b1_acknowledge_next $b1_and2 [center [[net_driver $acknowledge_next] getInst]] [list X $acknowledge_masked]]
move_pin [$acknowledge_gate findITerm A] $acknowledge_next
move_pin [$acknowledge_gate findITerm B] $mask_n
set core_registers [list $request_third $delay_first]

# Fabric cells
# Third acknowledge stage, the core-reset delay, the held core reset and its
# complement, and the masked acknowledge.
set fabric_place [mean_center $fabric_side]
set acknowledge_synced [new_net u_ahb_slave.acknowledge_synced]
set reset_delay [new_net u_ahb_slave.core_in_reset_delay]
set held_n [new_net eco_b1_held_n_net]
set held [new_net eco_b1_held_net]
set acknowledged_masked [new_net eco_b1_acknowledged_net]
foreach iterm [input_loads $acknowledge_second] {
    if {![scan_path $iterm]} {
        move_pin $iterm $acknowledge_synced
    }
}
set acknowledge_third [new_cell {u_ahb_slave.acknowledge_synced$_DFF_PN0_} $b1_register $fabric_place [list Q $acknowledge_synced]]
move_pin [$acknowledge_third findITerm D] $acknowledge_second
foreach iterm [input_loads $core_in_reset] {
    if {![scan_path $iterm]} {
        move_pin $iterm $held
    }
}
set reset_first [new_cell {u_ahb_slave.core_in_reset_delay$_DFF_PN0_} $b1_register $fabric_place [list Q $reset_delay]]
move_pin [$reset_first findITerm D] $core_in_reset
set held_gate [new_cell eco_b1_held $b1_nor2 $fabric_place [list Y $held_n]]
move_pin [$held_gate findITerm A] $core_in_reset
move_pin [$held_gate findITerm B] $reset_delay
set held_inverter [new_cell eco_b1_held_inverter $b1_inverter $fabric_place [list Y $held]]
move_pin [$held_inverter findITerm A] $held_n
foreach iterm [input_loads $acknowledged] {
    move_pin $iterm $acknowledged_masked
}
# An XNOR gives the complement, which the held core reset then forces high
if {$acknowledged_inverted} {
    set acknowledged_gate_new [new_cell eco_b1_acknowledged $b1_or2 [center $acknowledged_gate] [list X $acknowledged_masked]]
    move_pin [$acknowledged_gate_new findITerm A] $acknowledged
    move_pin [$acknowledged_gate_new findITerm B] $held
} else {
    set acknowledged_gate_new [new_cell eco_b1_acknowledged $b1_and2 [center $acknowledged_gate] [list X $acknowledged_masked]]
    move_pin [$acknowledged_gate_new findITerm A] $acknowledged
    move_pin [$acknowledged_gate_new findITerm B] $held_n
}
set fabric_registers [list $acknowledge_third $reset_first]

# Buffers at far sources
# Where the new cells lie farther than b1_source_reach_um from the driver of
# the synchronizer output that they tap, they take it through a buffer beside
# that driver, so that the driver's own net stays short and keeps its slew.
if {[info exists b1_source_buffer]} {
    foreach {source loads name} [list \
            $flush [list [$delay_first findITerm D] [$mask findITerm A]] eco_b1_flush_buffer \
            $core_in_reset [list [$reset_first findITerm D] [$held_gate findITerm A]] eco_b1_core_in_reset_buffer] {
        set driver [[net_driver $source] getInst]
        set reach [expr {double([distance [center $driver] [center [[lindex $loads 0] getInst]]]) / $units}]
        if {$reach <= $b1_source_reach_um} continue
        set buffered [new_net ${name}_net]
        foreach iterm $loads {
            move_pin $iterm $buffered
        }
        set buffer [new_cell $name $b1_source_buffer [center $driver] [list X $buffered]]
        move_pin [$buffer findITerm A] $source
        puts [format "source buffer %s: the new loads of %s lie %.1f um from its driver" $name [$source getName] $reach]
    }
}

# Clock taps
# A flop's clock pin (2.6 fF) on a buf_16 net moves that net's sinks by about
# 0.9 ps at the slow corner before any wire, and the 1 ps that revision B's
# sinks may move leaves no room for the branch. Each clock's new flops
# therefore hang on one tap cell (1.4 fF) that drives a buf_16 of their own.
# The tap joins an ungated buf_16 net that reaches no macro, chosen below by
# the change it should make. The SRAM clock nets are avoided: a tap 6 um from
# the lane 3 code buffer's fabric clock moved its A_CLK by 2 ps.
proc clock_root {net} {
    set gated 0
    while 1 {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list [[lindex $bterms 0] getName] $gated]
        }
        set inst [[net_driver $net] getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            set gated 1
            set net [pin_net $inst CLK]
        } elseif {[is_buffer $inst] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            set net [pin_net $inst A]
        } else {
            return [list "" $gated]
        }
    }
}
proc reaches_macro {net} {
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return 1
        }
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
                if {[reaches_macro [$other getNet]]} {
                    return 1
                }
            }
        }
    }
    return 0
}
set taps {}
set tap_candidates {}
foreach {clock registers place} [list clk_core $core_registers $core_place clk_fabric $fabric_registers $fabric_place] {
    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [llength [$net getBTerms]]} continue
        set driver [[net_driver $net] getInst]
        if {[[$driver getMaster] getName] ne $b1_tap_driver} continue
        if {[clock_root $net] ne [list $clock 0] || [reaches_macro $net]} continue
        lappend candidates [list $net [distance [center $driver] $place]]
    }
    if {![llength $candidates]} {
        error "patch: no ungated $clock net with a $b1_tap_driver driver reaches no macro"
    }
    set candidates [lrange [lsort -integer -index 1 $candidates] 0 [expr {$b1_tap_candidates - 1}]]
    set tapped [lindex $candidates 0 0]
    set source [net_driver $tapped]
    set tap_net [new_net eco_b1_${clock}_tap_net CLOCK]
    set tap [new_cell eco_b1_${clock}_tap $b1_clock_tap [[$source getInst] getLocation] [list X $tap_net]]
    move_pin [$tap findITerm A] $tapped
    set clock_net [new_net eco_b1_${clock}_net CLOCK]
    set driver [new_cell eco_b1_${clock}_driver $b1_clock_driver [[$source getInst] getLocation] [list X $clock_net]]
    move_pin [$driver findITerm A] $tap_net
    foreach register $registers {
        move_pin [$register findITerm CLK] $clock_net
    }
    lappend taps $tap $driver
    dict set tap_candidates $tap [lmap candidate $candidates {lindex $candidate 0}]
}

# Timing
# Timing reads revision B's extraction, and the estimate from places for the
# nets that the change made or touched.
proc load_timing {} {
    uplevel #0 {
        set ::clock_tree_built 1
        read_sdc $func_sdc
        read_sdc $revision_b_sdc
        source $wire_rc
        source flow/via_rc.tcl
        set_routing_layers -signal $routing_layers
        estimate_parasitics -placement
        foreach corner {slow fast} {
            read_spef -corner $corner $base/${design}_$corner.spef
        }
    }
}
load_timing

# Clock arrival that each tap would give
# The new flops should see their clock about when their neighbours do: a
# tap high in the tree brought the fabric's new flops 0.9 ns early, and
# acknowledge_seen's D missed hold by 0.36 ns. Each candidate net is weighed
# by its driver's arrival plus the tap's and its driver's delay, against
# the mean arrival at the clock pins of the side's start registers.
proc clock_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}
set tap_lateness [dict create]
foreach {tap driver} $taps side [list $core_side $fabric_side] {
    set arrivals {}
    foreach inst $side {
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend arrivals [clock_arrival [$inst getName]/CLK]
        }
    }
    set neighbours [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    foreach net [dict get $tap_candidates $tap] {
        set source [net_driver $net]
        set late [expr {[clock_arrival [[$source getInst] getName]/[[$source getMTerm] getName]] + $b1_tap_delay_ns - $neighbours}]
        dict set tap_lateness $net $late
    }
    puts "clock [$tap getName]: neighbours at [format %.3f $neighbours] ns"
}

# Held wires near the new cells
# Boxes of the wire shapes, grown by the room margin, of every net with a pin
# within the window of a new cell's first place, by layer: {net x1 y1 x2 y2}.
proc held_wires {insts} {
    global b1_window_um units
    set block [ord::get_db_block]
    set reach [expr {round($b1_window_um * $units)}]
    set places {}
    foreach new $insts {
        set place [center $new]
        if {$place ni $places} {
            lappend places $place
        }
    }
    set nets [dict create]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] ix iy
        set near 0
        foreach place $places {
            if {abs($ix - [lindex $place 0]) <= $reach && abs($iy - [lindex $place 1]) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets $net 1
            }
        }
    }
    set wires [dict create Metal1 {} Metal2 {}]
    foreach layer {Metal1 Metal2} {
        foreach_wire_shape [dict keys $nets] $layer {
            dict lappend wires $layer [list $net $x1 $y1 $x2 $y2]
        }
    }
    return $wires
}

# Pins of a cell that no via can reach
# A via can land on a pin at a point, 0.1 um inside it, that no Metal2 of
# another net covers, grown by the room margin. The points are tried on a
# 0.05 um grid. A clock's Metal2 over a pin always blocks it, so that no
# branch lands beside clock metal.
proc unreachable_pins {inst boxes} {
    global units
    set inset [expr {round(0.1 * $units)}]
    set step [expr {round(0.05 * $units)}]
    set blocked {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [$iterm getBBox]
        set px1 [expr {[$pin xMin] + $inset}]
        set py1 [expr {[$pin yMin] + $inset}]
        set px2 [expr {[$pin xMax] - $inset}]
        set py2 [expr {[$pin yMax] - $inset}]
        set over {}
        set clock 0
        foreach box $boxes {
            lassign $box other x1 y1 x2 y2
            if {$other eq $net} continue
            if {$x1 >= [$pin xMax] || $x2 <= [$pin xMin] || $y1 >= [$pin yMax] || $y2 <= [$pin yMin]} continue
            if {[$other getSigType] eq "CLOCK"} {
                set clock 1
            }
            lappend over [list $x1 $y1 $x2 $y2]
        }
        set open 0
        for {set x $px1} {$x <= $px2 && !$open} {incr x $step} {
            for {set y $py1} {$y <= $py2} {incr y $step} {
                set hit 0
                foreach box $over {
                    lassign $box x1 y1 x2 y2
                    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                        set hit 1
                        break
                    }
                }
                if {!$hit} {
                    set open 1
                    break
                }
            }
        }
        if {$clock || !$open} {
            lappend blocked [[$iterm getMTerm] getName]
        }
    }
    return $blocked
}

# Places
# Every new cell takes the free site nearest its target where no Metal1 and
# no clock Metal2 crosses it and each of its pins can be reached, so that no
# wire of revision B has to move for the change. A net that
# was released and routed whole instead moved its coupling to the clock
# leaves beside it by up to 1.9 ps. The tap's target is its driver's output
# pin, the tap driver's the tap's output, and every other cell's its first
# place.
set candidate_drivers {}
dict for {tap nets} $tap_candidates {
    foreach net $nets {
        lappend candidate_drivers [[net_driver $net] getInst]
    }
}
set wires [held_wires [concat $added $candidate_drivers]]
set metal2 [dict get $wires Metal2]
set blocking [dict get $wires Metal1]
foreach box $metal2 {
    if {[[lindex $box 0] getSigType] eq "CLOCK"} {
        lappend blocking $box
    }
}
proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc overlaps {box left bottom right top} {
    lassign $box x1 y1 x2 y2
    expr {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom}
}
proc box_distance {point boxes} {
    lassign $point x y
    set best ""
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set length [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
        if {$best eq "" || $length < $best} {
            set best $length
        }
    }
    return $best
}

# Straight wires of a net on Metal2 and up, at least 1 um long, within reach
# of a point: the wires that the route of a branch can join.
proc anchor_wires {net point reach_um} {
    global units
    lassign $point x y
    set reach [expr {round($reach_um * $units)}]
    set boxes {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] in {Metal1}} continue
        if {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) < $units} continue
        if {[$shape xMax] < $x - $reach || [$shape xMin] > $x + $reach || [$shape yMax] < $y - $reach || [$shape yMin] > $y + $reach} continue
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $boxes
}

set placed {}
proc free_place {inst target pin reach_um {anchors {}}} {
    global units blocking metal2 placed added
    set block [ord::get_db_block]
    lassign $target x y
    set reach [expr {round($reach_um * $units)}]
    set window [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    set taken {}
    foreach other [$block getInsts] {
        if {$other eq $inst || ($other in $added && $other ni $placed)} continue
        set box [$other getBBox]
        set span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[overlaps $span {*}$window]} {
            lappend taken $span
        }
    }
    foreach box $blocking {
        if {[overlaps [lrange $box 1 4] {*}$window]} {
            lappend taken [lrange $box 1 4]
        }
    }
    set nearby {}
    foreach box $metal2 {
        if {[overlaps [lrange $box 1 4] {*}$window]} {
            lappend nearby $box
        }
    }
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set bottom [$box yMin]
        set top [$box yMax]
        if {$bottom < [lindex $window 1] || $top > [lindex $window 3]} continue
        set site [[$row getSite] getWidth]
        set first [expr {max([$box xMin], [lindex $window 0])}]
        set first [expr {[$box xMin] + (($first - [$box xMin] + $site - 1) / $site) * $site}]
        for {set left $first} {$left + $width <= min([$box xMax], [lindex $window 2])} {incr left $site} {
            set free 1
            foreach span $taken {
                if {[overlaps $span $left $bottom [expr {$left + $width}] $top]} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            $inst setOrient [$row getOrient]
            $inst setLocation $left $bottom
            if {[llength $anchors]} {
                set length [box_distance [pin_center [$inst findITerm $pin]] $anchors]
            } elseif {$pin ne ""} {
                set length [distance [pin_center [$inst findITerm $pin]] $target]
            } else {
                set length [distance [center $inst] $target]
            }
            if {$best ne "" && $length >= [lindex $best 0]} continue
            if {[llength [unreachable_pins $inst $nearby]]} continue
            set best [list $length $left $bottom [$row getOrient]]
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best length left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    lappend placed $inst
    return $length
}
proc place_cell {inst target pin} {
    global units
    foreach reach {40.0 120.0} {
        set length [free_place $inst $target $pin $reach]
        if {$length ne ""} {
            return [format %.2f [expr {double($length) / $units}]]
        }
    }
    error "patch: no free site for [$inst getName] within 120 um"
}
# Each tap tries the candidate nets nearest the new logic and takes the free
# site where its input lies nearest a wire of the net within the reach of
# the driver. Of those, it joins the net whose sinks it should move least.
# The tap's input and its branch (about 0.2 fF a micron) move the sinks of a
# net that drives only registers and clock gates by about 0.35 ps a
# femtofarad, and those under a net that drives further buffers by about
# 0.65 ps a femtofarad, which the slew carries down the tree (1.2 ps on every
# fabric sink from a tap on clk_fabric_tap_net).
proc tap_cost {tap net length} {
    global units b1_tap_pin_ff b1_branch_ff_per_um b1_leaf_ps_per_ff b1_trunk_ps_per_ff
    set leaf 1
    foreach iterm [input_loads $net] {
        if {[$iterm getInst] eq $tap} continue
        if {![[[$iterm getInst] getMaster] isSequential]} {
            set leaf 0
        }
    }
    set load [expr {$b1_tap_pin_ff + $b1_branch_ff_per_um * double($length) / $units}]
    expr {$load * ($leaf ? $b1_leaf_ps_per_ff : $b1_trunk_ps_per_ff)}
}
foreach {tap driver} $taps {
    set best ""
    foreach net [dict get $tap_candidates $tap] {
        move_pin [$tap findITerm A] $net
        set source [net_driver $net]
        set anchors [anchor_wires $net [pin_center $source] $b1_tap_reach_um]
        if {![llength $anchors]} continue
        set length [free_place $tap [pin_center $source] A $b1_tap_reach_um $anchors]
        if {$length eq ""} continue
        set placed [lrange $placed 0 end-1]
        set cost [tap_cost $tap $net $length]
        set late [dict get $tap_lateness $net]
        puts "clock tap [$tap getName] on [$net getName]: [format %.2f [expr {double($length) / $units}]] um,\
            about [format %.2f $cost] ps on its sinks, [format %+.3f $late] ns against its neighbours"
        if {$best eq "" || $cost < [lindex $best 2]} {
            set best [list $net $length $cost $anchors]
        }
    }
    if {$best eq ""} {
        error "patch: no free site for [$tap getName] near any candidate net"
    }
    lassign $best net length cost anchors
    move_pin [$tap findITerm A] $net
    set source [net_driver $net]
    free_place $tap [pin_center $source] A $b1_tap_reach_um $anchors
    puts "clock tap [$tap getName] on [$net getName] ([llength [input_loads $net]] loads):\
        its input [format %.2f [expr {double($length) / $units}]] um from its wiring, about [format %.2f $cost] ps,\
        [format %+.3f [dict get $tap_lateness $net]] ns against its neighbours"
    place_cell $driver [pin_center [$tap findITerm X]] A

    # Branch repeater
    # A tap far from the new registers leaves a long branch from its driver,
    # whose edge at the registers can pass the clock slew limit. Where the
    # settings name a repeater, one halfway along takes the registers.
    if {[info exists b1_branch_repeater]} {
        set branch [[$driver findITerm X] getNet]
        set loads [input_loads $branch]
        set sinks_at [mean_center [lmap iterm $loads {$iterm getInst}]]
        set from [pin_center [$driver findITerm X]]
        if {[distance $from $sinks_at] > round($b1_branch_repeat_um * $units)} {
            set halfway [list [expr {([lindex $from 0] + [lindex $sinks_at 0]) / 2}] \
                [expr {([lindex $from 1] + [lindex $sinks_at 1]) / 2}]]
            set name [string map {_driver _repeater} [$driver getName]]
            set leaf [new_net ${name}_net CLOCK]
            set repeater [new_cell $name $b1_branch_repeater $halfway [list X $leaf]]
            foreach iterm $loads {
                move_pin $iterm $leaf
            }
            move_pin [$repeater findITerm A] $branch
            set near [held_wires [list $repeater]]
            lappend metal2 {*}[dict get $near Metal2]
            lappend blocking {*}[dict get $near Metal1]
            foreach box [dict get $near Metal2] {
                if {[[lindex $box 0] getSigType] eq "CLOCK"} {
                    lappend blocking $box
                }
            }
            puts "clock branch of [$driver getName]: [format %.0f [expr {double([distance $from $sinks_at]) / $units}]] um\
                to its registers, repeater [$repeater getName] at [place_cell $repeater $halfway A] um from halfway"
        }
    }
}
foreach inst $added {
    if {$inst ni $placed} {
        place_cell $inst [center $inst] ""
    }
}
check_placement
foreach inst $added {
    $inst setDoNotTouch 1
    set blocked [unreachable_pins $inst $metal2]
    if {[llength $blocked]} {
        error "patch: Metal2 of other nets covers [$inst getName]/[join $blocked ,]"
    }
}

# Hold at the new registers
# The new registers' clock still differs from their neighbours' by up to a
# tenth of a nanosecond or more, so a D input of a new register, or a D input
# that a new register drives, can miss hold. Each such pin that misses the
# margin in either mode gets delay cells, as revision B padded its hold ends.
# They are joined by hand: insert_buffer drops the wiring of the net it
# splits, which would then be routed whole.
load_timing
proc hold_slack {pin} {
    global func_sdc shift_sdc revision_b_sdc
    set slack {}
    foreach sdc [list $func_sdc $shift_sdc] {
        read_sdc $sdc
        read_sdc $revision_b_sdc
        lappend slack [get_property [get_pins $pin] slack_min]
    }
    read_sdc $func_sdc
    read_sdc $revision_b_sdc
    foreach clock {clk_core clk_fabric} {
        unset_input_delay -clock $clock [get_ports {rst_core_n rst_fabric_n}]
    }
    return [tcl::mathfunc::min {*}$slack]
}
set hold_ends {}
foreach register [concat $core_registers $fabric_registers] {
    lappend hold_ends $register
    foreach iterm [input_loads [pin_net $register Q]] {
        if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
            lappend hold_ends [$iterm getInst]
        }
    }
}
foreach register $hold_ends {
    set pin [$register getName]/D
    set slack [hold_slack $pin]
    set inst [$register getName]
    if {$slack >= $eco_hold_margin} {
        puts "hold $inst/D: [format %.3f $slack] ns"
        continue
    }
    set before $slack
    set delays {}
    while {$slack < $eco_hold_margin && [llength $delays] < 3} {
        set count [llength $delays]
        set name eco_b1_hold_[lindex [split [regsub {\$.*$} $inst ""] .] end]_$count
        set net [new_net ${name}_net]
        set delay [new_cell $name $hold_delay_cell [$register getLocation] [list X $net]]
        move_pin [$delay findITerm A] [pin_net $register D]
        move_pin [$register findITerm D] $net
        place_cell $delay [center $register] ""
        lappend delays $name
        estimate_parasitics -placement
        foreach corner {slow fast} {
            read_spef -corner $corner $base/${design}_$corner.spef
        }
        set slack [hold_slack $pin]
    }
    puts "hold $inst/D: [format %.3f $before] ns, padded by [join $delays {, }] ([format %.3f $slack] ns after)"
}

# Reset pins
# Each register that the fix clears by one domain's reset alone takes the
# net of that domain's reset tree nearest to it with room under the fanout
# limit.
set reserved [dict create]
proc reset_net {tree inst} {
    global reserved b1_max_fanout
    set place [center $inst]
    set best ""
    foreach net $tree {
        set sinks [expr {[llength [input_loads $net]] + ([dict exists $reserved $net] ? [dict get $reserved $net] : 0)}]
        if {$sinks >= $b1_max_fanout} continue
        foreach iterm [$net getITerms] {
            set length [distance [center [$iterm getInst]] $place]
            if {$best eq "" || $length < [lindex $best 1]} {
                set best [list $net $length]
            }
        }
    }
    if {$best eq ""} {
        error "patch: no reset net has room for [$inst getName]"
    }
    dict incr reserved [lindex $best 0]
    return [lindex $best 0]
}
foreach {tree registers} [list \
        $core_reset_tree [list $request_first_flop $request_second_flop $request_seen_flop $access_flop {*}$core_registers] \
        $fabric_reset_tree [list $acknowledge_first_flop $acknowledge_second_flop $acknowledge_seen_flop {*}$fabric_registers]] {
    foreach register $registers {
        set net [reset_net $tree $register]
        move_pin [$register findITerm RESET_B] $net
        puts "reset [$register getName]: [$net getName]"
    }
}

# Distances of the new cells to what they join
set longest 0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set nearest ""
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set length [distance [center [$other getInst]] [center $inst]]
            if {$nearest eq "" || $length < $nearest} {
                set nearest $length
            }
        }
        if {$nearest ne "" && $nearest > $longest} {
            set longest $nearest
        }
    }
    puts "cell [$inst getName] [[$inst getMaster] getName] at [lmap value [$inst getLocation] {format %.2f [expr {double($value) / $units}]}]"
}
puts "patch: [llength $added] cells added, none moved; the farthest new pin is\
    [format %.1f [expr {double($longest) / $units}]] um from its nearest partner"

# Change list
# A pin that joined a net and left it again within the change is no change.
set channel [open $reports/changes.tsv w]
puts $channel "change\tnet\tinstance\tpin"
set kept {}
foreach change $changes {
    lassign $change kind net inst pin
    set gain [lsearch -exact $kept [list gain $net $inst $pin]]
    if {$kind eq "lose" && $gain >= 0} {
        set kept [lreplace $kept $gain $gain]
    } else {
        lappend kept $change
    }
}

# Nets whose wiring still runs over a pin that left them
# The route's preparation cuts back the wiring that only led to a pin that
# left, but keeps wiring that passes the pin on its way to other pins: a
# Metal2 wire across it, a via on it that joins two or more wires above, or
# wiring that also serves another pin of the same cell (request_seen's D
# beside its SCD). The pin's new net was shorted to such wiring in a first
# route, so each such net is routed whole. Every other net that lost pins
# keeps its wiring.
proc shape_boxes {net} {
    set boxes {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [[$via getBottomLayer] getName]
            set kind via
        } else {
            set layer [[$shape getTechLayer] getName]
            set kind wire
        }
        lappend boxes [list $kind $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $boxes
}
proc passes_pin {net box} {
    set boxes [shape_boxes $net]
    foreach item $boxes {
        lassign $item kind layer x1 y1 x2 y2
        if {$x1 >= [$box xMax] || $x2 <= [$box xMin] || $y1 >= [$box yMax] || $y2 <= [$box yMin]} continue
        if {$kind eq "wire" && $layer in {Metal1 Metal2}} {
            if {$x2 - $x1 >= $y2 - $y1} {
                set across [expr {$x1 < [$box xMin] && $x2 > [$box xMax]}]
            } else {
                set across [expr {$y1 < [$box yMin] && $y2 > [$box yMax]}]
            }
            if {$across} {
                return 1
            }
        }
        if {$kind eq "via" && $layer eq "Metal1"} {
            set above 0
            foreach other $boxes {
                lassign $other other_kind other_layer ox1 oy1 ox2 oy2
                if {$other eq $item || $ox1 > $x2 || $ox2 < $x1 || $oy1 > $y2 || $oy2 < $y1} continue
                if {($other_kind eq "wire" && $other_layer eq "Metal2") || ($other_kind eq "via" && $other_layer eq "Metal2")} {
                    incr above
                }
            }
            if {$above >= 2} {
                return 1
            }
        }
    }
    return 0
}
set released {}
foreach change $kept {
    lassign $change kind name inst pin
    if {$kind ne "lose"} continue
    set net [find_net $name]
    if {$net in $released || [$net getWire] eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
        error "patch: the clock net $name lost a pin"
    }
    set cell [$block findInst $inst]
    set shared 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $cell} {
            set shared 1
        }
    }
    if {$shared || [passes_pin $net [[$cell findITerm $pin] getBBox]]} {
        odb::dbWire_destroy [$net getWire]
        lappend released $net
        lappend kept [list new $name "" ""]
        puts "released $name: its wiring passes $inst/$pin"
    }
}
foreach change $kept {
    puts $channel [join $change \t]
}
close $channel

global_connect
write_db $reports/$design.odb
write_def $reports/$design.def
write_verilog $reports/$design.v
