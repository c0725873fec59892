# Revision C: room for new and resized cells beside held wires
#
# The route of the change holds every net that keeps its wiring
# (scripts/def_hold_nets.py), so a cell that the change places must not sit
# under such a wire: its pins would short to it or lose their way in. Clock
# wires must not move at all, so before each legalization of new or resized
# cells the sites under Metal1 and Metal2 of every clock net, vias included,
# are blocked for placement, and the blockages are taken out again after it.
# Clock leaves that will be routed again anyway, such as those that take new
# registers, can be left out. A signal net whose Metal1 or Via1 lies over a
# placed cell is instead released: its wiring goes and it is routed again.

# Margin round each wire shape: Metal1's spacing and a little for the pins'
# reach.
set room_margin_um 0.3

# Row index of every cell row, by its lower edge
proc room_rows {} {
    set rows [dict create]
    set row_height 0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
        set row_height [$box dy]
    }
    list $rows $row_height [tcl::mathfunc::min {*}[dict keys $rows]]
}

# Calls body for each wire shape of the nets given on the layers given, with
# the shape's box, grown by the margin, in x1 y1 x2 y2 and the net in net.
proc foreach_wire_shape {nets layers body} {
    global room_margin_um
    set tech [ord::get_db_tech]
    set margin [expr {round($room_margin_um * [$tech getDbUnitsPerMicron])}]
    set shape [odb::dbShape]
    set wire_shapes [odb::dbWireShapeItr]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $wire_shapes begin $wire
        while {[$wire_shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [$via getBottomLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getName] ni $layers} continue
            uplevel 1 [list set net $net]
            uplevel 1 [list set x1 [expr {[$shape xMin] - $margin}]]
            uplevel 1 [list set x2 [expr {[$shape xMax] + $margin}]]
            uplevel 1 [list set y1 [expr {[$shape yMin] - $margin}]]
            uplevel 1 [list set y2 [expr {[$shape yMax] + $margin}]]
            uplevel 1 $body
        }
    }
}

proc held_wire_blockages {{free_nets {}}} {
    set block [ord::get_db_block]
    lassign [room_rows] rows row_height first_row
    set clocks {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getName] ni $free_nets} {
            lappend clocks $net
        }
    }
    set intervals [dict create]
    foreach_wire_shape $clocks {Metal1 Metal2} {
        set first [expr {max(0, ($y1 - $first_row) / $row_height)}]
        set last [expr {($y2 - 1 - $first_row) / $row_height}]
        for {set index $first} {$index <= $last} {incr index} {
            set bottom [expr {$first_row + $index * $row_height}]
            if {![dict exists $rows $bottom]} continue
            foreach segment [dict get $rows $bottom] {
                lassign $segment row_x1 row_x2
                if {$x2 <= $row_x1 || $x1 >= $row_x2} continue
                dict lappend intervals $bottom [list [expr {max($x1, $row_x1)}] [expr {min($x2, $row_x2)}]]
            }
        }
    }

    # One blockage for each run of blocked sites in a row
    set blockages {}
    dict for {bottom spans} $intervals {
        set top [expr {$bottom + $row_height}]
        set start ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x1 x2
            if {$start eq ""} {
                lassign $span start end
            } elseif {$x1 <= $end} {
                set end [expr {max($end, $x2)}]
            } else {
                lappend blockages [odb::dbBlockage_create $block $start $bottom $end $top]
                lassign $span start end
            }
        }
        if {$start ne ""} {
            lappend blockages [odb::dbBlockage_create $block $start $bottom $end $top]
        }
    }
    puts "room: [llength $blockages] placement blockages under clock wires"
    return $blockages
}

proc remove_blockages {blockages} {
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
}

# Signal nets with Metal1 or Via1 over any of the cells given
proc wires_over_cells {insts} {
    set block [ord::get_db_block]
    lassign [room_rows] rows row_height first_row
    set cells [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        dict lappend cells [expr {([$box yMin] - $first_row) / $row_height}] [list [$box xMin] [$box xMax]]
    }
    set signals {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND CLOCK}} {
            lappend signals $net
        }
    }
    set found [dict create]
    foreach_wire_shape $signals {Metal1} {
        if {[dict exists $found [$net getName]]} continue
        set first [expr {max(0, ($y1 - $first_row) / $row_height)}]
        set last [expr {($y2 - 1 - $first_row) / $row_height}]
        for {set index $first} {$index <= $last} {incr index} {
            if {![dict exists $cells $index]} continue
            foreach span [dict get $cells $index] {
                lassign $span cell_x1 cell_x2
                if {$x2 > $cell_x1 && $x1 < $cell_x2} {
                    dict set found [$net getName] $net
                    break
                }
            }
        }
    }
    return [dict values $found]
}
