# First cells of the south pins, and of the north inputs where asked
# Each signal pin on the south edge gets its input buffer or output driver on
# the core's first row, directly over the pin, fixed before global placement.
# The port net is then a few microns long wherever the logic behind it lands,
# so the block's views see the same pin as the flat layout. The short port net
# is dont_touch, which also keeps the port buffering of later stages off it.

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set port_cell_master [[ord::get_db] findMaster $port_cell]
set first_row [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] 0]
set site_dbu [expr {round($site_width * $dbu)}]
set core_left [[$block getCoreArea] xMin]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# North inputs, where the settings ask for them, get a first cell on the last
# row in the same way, so that no later repair hangs a cell far inside on the
# port net.
set last_row [lindex [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} [$block getRows]] 0]
set die_top [[$block getDieArea] yMax]
set north_inputs [expr {[info exists north_port_cell] ? 1 : 0}]

set port_cells 0
set north_cells 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pin_box [$bterm getBBox]
    if {$name in $clock_ports} continue
    set north [expr {$north_inputs && [$pin_box yMax] == $die_top && [$bterm getIoType] eq "INPUT"}]
    if {[$pin_box yMin] > 0 && !$north} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_net]
        $bterm connect $net
    }
    if {[$net getSigType] ne "SIGNAL"} continue

    set base [string map {\[ _ \] {}} $name]
    set master [expr {$north ? [[ord::get_db] findMaster $north_port_cell] : $port_cell_master}]
    set row [expr {$north ? $last_row : $first_row}]
    set inst [odb::dbInst_create $block $master ${base}_port_cell]
    set inner [odb::dbNet_create $block ${base}_port_cell_net]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $inner
    } else {
        $bterm disconnect
        [$inst findITerm A] connect $net
        set outer [odb::dbNet_create $block ${base}_port_net]
        $bterm connect $outer
        [$inst findITerm X] connect $outer
        set net $outer
    }
    $net setDoNotTouch 1

    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set x [expr {$core_left + round(double($pin_x - [$master getWidth] / 2 - $core_left) / $site_dbu) * $site_dbu}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    if {$north} {
        incr north_cells
    } else {
        incr port_cells
    }
}
global_connect
puts "first cells over the south pins: $port_cells, over the north inputs: $north_cells"
