# Revision C: the route of the patched nets taken into the database, and fill
#
# The router ran on a copy in which every other net was held
# (eco/c_route_held.tcl). Its wiring of the patched nets, and any cell that
# it added, comes back here from the Tcl that scripts/def_route_wires.py
# wrote; all else in the database stays as the repair left it.

source flow/settings.tcl
source flow/route_settings.tcl
source eco/settings.tcl
source eco/c_settings.tcl
read_db $revision_c/$::env(ECO_C_FROM)/$design.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set reports $revision_c/$::env(ECO_C_TO)
file mkdir $reports

# DEF escapes brackets in names that the database may hold plain.
proc find_named {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {\\ {}} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "route: no [string tolower $kind] $name"
}

proc eco_cell {name master x y orient status} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr ::cells_added
}

set encoder [odb::dbWireEncoder]
proc eco_net {name pins paths} {
    global tech encoder
    set net [find_named Net $name]
    foreach pin $pins {
        lassign $pin inst_name term
        if {$inst_name eq "PIN"} continue
        set iterm [[find_named Inst $inst_name] findITerm $term]
        if {$iterm eq "NULL"} {
            error "route: no pin $term on $inst_name"
        }
        if {[$iterm getNet] ne $net} {
            if {[$iterm getNet] ne "NULL"} {
                error "route: $inst_name/$term is on [[$iterm getNet] getName], not on $name"
            }
            $iterm connect $net
        }
    }
    if {[$net getWire] ne "NULL"} {
        if {![dict exists $::released $name]} {
            error "route: $name has wiring already"
        }
        odb::dbWire_destroy [$net getWire]
    }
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
                        set via [[ord::get_db_block] findVia [lindex $item 1]]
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
    incr ::nets_routed
}

# Held nets that the route released lose their old wiring here.
set released [dict create]
set channel [open [expr {[info exists ::env(ECO_C_RELEASE)] ? $::env(ECO_C_RELEASE) : "$reports/release.txt"}]]
foreach name [split [read $channel] \n] {
    if {$name ne ""} {
        dict set released $name 1
    }
}
close $channel
set cells_added 0
set nets_routed 0
source $reports/wires.tcl
puts "route: $nets_routed nets and $cells_added cells taken from the held route, [dict size $released] held nets released"
global_connect

# Check of the whole layout
# Violations that the held route could not clear, such as a routed pin too
# close to a held clock wire or to a signal net beside clock metal, are mended
# by one more route of the whole database, which may move wires near them; the
# clock nets that it changes are listed. The held route's keep-outs beside
# clock metal stand as routing obstructions while it runs, so that no wire is
# moved beside a clock wire.
proc route_markers {report} {
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}
proc clock_wiring {} {
    set wiring [dict create]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        set boxes {}
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        dict set wiring [$net getName] [lsort $boxes]
    }
    return $wiring
}
set_routing_layers -signal $routing_layers
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $route_threads}]
set route_options {}
source $eco_route_hook
drt::check_drc -output_file $reports/route_drc.rpt
set markers [route_markers $reports/route_drc.rpt]
set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
puts "held route in the database: router markers $markers, antenna violations $antenna_faults"
# ECO_C_MEND=0 leaves the mend out, for the check's failing case.
if {($markers || $antenna_faults) && (![info exists ::env(ECO_C_MEND)] || $::env(ECO_C_MEND))} {
    set clocks_before [clock_wiring]
    set keepouts {}
    set channel [open $reports/keepouts.txt]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 5} {
            lassign $line layer x1 y1 x2 y2
            lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
        }
    }
    close $channel
    puts "mend: [llength $keepouts] keep-outs beside clock metal"
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -verbose 1 {*}$route_options
    set markers [route_markers $reports/route_drc.rpt]
    set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
    for {set round 1} {$antenna_faults && $round <= 3} {incr round} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        global_connect
        detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
            -verbose 1 {*}$route_options
        set markers [route_markers $reports/route_drc.rpt]
        set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
    }
    foreach keepout $keepouts {
        odb::dbObstruction_destroy $keepout
    }
    set clocks_after [clock_wiring]
    set changed {}
    dict for {name data} $clocks_after {
        if {![dict exists $clocks_before $name] || [dict get $clocks_before $name] ne $data} {
            lappend changed $name
        }
    }
    puts "route mended: clock nets changed [llength $changed]: [lsort $changed]"
}
puts "router markers $markers, antenna violations $antenna_faults"
if {$markers || $antenna_faults} {
    write_db $reports/${design}_markers.odb
    error "the route is not clean: $markers markers, $antenna_faults antenna violations"
}

# Fill
# Plain fill cells only, as in revisions A and B.
filler_placement $filler_cells
global_connect
check_placement
write_db $reports/$design.odb
