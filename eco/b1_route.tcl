# Revision B1: the routed branches and nets taken into the database, fill, and checks
#
# Every touched net gets back the wiring that it keeps and the wiring of its
# branches, and every released or new net its new wiring. No other net
# changes. Fill goes back into the gaps, and the whole layout is checked. A
# router marker or antenna violation fails the step.

source flow/settings.tcl
source flow/route_settings.tcl
source eco/b1_settings.tcl
read_db $revision_b1/patch/$design.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $revision_b1/route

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

proc eco_net {name pins paths} {
    set owner [expr {[dict exists $::branch_of $name] ? [dict get $::branch_of $name] : $name}]
    foreach pin $pins {
        lassign $pin inst_name pin_name
        if {[dict exists $::diodes $inst_name]} {
            # A clock branch's net is dont_touch: the mark is lifted for the connection alone
            set net [find_net $owner]
            set mark [$net isDoNotTouch]
            $net setDoNotTouch 0
            [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] connect $net
            $net setDoNotTouch $mark
        }
    }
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

# The router may add an antenna diode on a long branch, and nothing else
set diodes [dict create]
proc eco_cell {name master x y orient status} {
    if {$master ne $::antenna_diode} {
        error "route: the route added a cell: $name $master $x $y $orient $status"
    }
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set ::diodes $name $master
    puts "route: antenna diode $name at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}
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
source $reports/wires.tcl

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

# Fill
filler_placement $filler_cells
global_connect
check_placement

# Checks of the whole layout
set_routing_layers -signal $routing_layers
set_thread_count $b1_route_threads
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
