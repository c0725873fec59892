# A stepping's branches and new nets taken into the database, and checks
#
# Every touched net gets back the wiring that it keeps (trimmed where it lost
# pins) and the wiring of its branches, and each released net its new
# wiring. No other net, cell or fill changes.
# A router marker or antenna violation fails the step: a mend would move
# other nets, and a diode would be a new cell.

source flow/settings.tcl
source flow/route_settings.tcl
source $::env(STEPPING_SETTINGS)
read_db $stepping_build/patch/$design.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $stepping_build/route

# Wiring of each touched net
set wiring [dict create]
proc eco_wiring {name paths} {
    dict set ::wiring $name $paths
}
source $reports/wiring.tcl

set branch_of [dict create]
set channel [open $reports/branches.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] branch net
    dict set branch_of $branch $net
}
close $channel

# Branches join the wiring of their net; a via that the branch lands on the
# anchor pin where the net has the same via is kept once.
proc eco_net {name pins paths} {
    if {[dict exists $::branch_of $name]} {
        set net [dict get $::branch_of $name]
        set kept [dict get $::wiring $net]
        foreach path $paths {
            if {[lsearch -exact $kept $path] < 0} {
                lappend kept $path
            }
        }
        dict set ::wiring $net $kept
    } else {
        dict set ::wiring $name $paths
    }
}
source $reports/wires.tcl

# A branch that lands over a wire of the layer below joins it by a via there.
proc eco_jumper {name path} {
    dict lappend ::wiring $name $path
}
source $reports/jumpers.tcl

proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name] [string map {\\ {}} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "route: no net $name"
}

set encoder [odb::dbWireEncoder]
dict for {name paths} $wiring {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![llength $paths]} continue
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    foreach path $paths {
        lassign $path layer_name items
        $encoder newPath [$tech findLayer $layer_name] ROUTED
        foreach item $items {
            switch [lindex $item 0] {
                p {
                    $encoder addPoint [lindex $item 1] [lindex $item 2]
                }
                r {
                    $encoder addRect {*}[lrange $item 1 4]
                }
                v {
                    set via [$tech findVia [lindex $item 1]]
                    if {$via ne "NULL"} {
                        $encoder addTechVia $via
                    } else {
                        set via [$block findVia [lindex $item 1]]
                        if {$via eq "NULL"} {
                            error "route: no via [lindex $item 1]"
                        }
                        $encoder addVia $via
                    }
                }
            }
        }
    }
    $encoder end
}
puts "route: [dict size $wiring] nets rewired, [dict size $branch_of] branches"

# Checks of the whole layout
set_routing_layers -signal $routing_layers
set_thread_count $stepping_route_threads
drt::check_drc -output_file $reports/route_drc.rpt
set channel [open $reports/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
set wiring_faults [check_wiring -verbose]
puts "router markers $markers, antenna violations $antenna_faults, wiring faults $wiring_faults"
write_db $reports/$design.odb
if {$markers || $antenna_faults} {
    error "the route is not clean: $markers markers, $antenna_faults antenna violations"
}
