# Checks that stop the flow: constraints, endpoints, macros and supplies

source flow/settings.tcl
source flow/views.tcl
read_db $build/$::env(CHECK_STAGE)/$design.odb

set faults {}

# Constraints that match nothing
# Queries are counted while the SDC is read, because the timer only warns
# about a name that it cannot find.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query counted_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [counted_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
set mode_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $func_sdc}]
foreach sdc $mode_sdc {read_sdc $sdc}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename counted_$query $query
}
foreach query $empty_queries {
    lappend faults "constraint in $mode_sdc matches nothing: $query"
}

# Unconstrained endpoints
# Inputs without a delay are left out, because the raw resets are bounded by
# set_max_delay alone.
source $wire_rc
estimate_parasitics -placement
with_output_to_variable setup_report {
    check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks -no_output_delay
}
# Spare flops have their clock pins tied low, so they are left out of the
# unclocked pins, and a warning whose list they alone made up goes with them.
set kept {}
foreach line [split $setup_report "\n"] {
    if {[regexp {^\s+spare_\S+/CLK$} $line]} continue
    if {[regexp {^\s+\S} $line] || [llength $kept] == 0 || ![regexp {unclocked register} [lindex $kept end]]} {
        lappend kept $line
    } else {
        lset kept end $line
    }
}
if {[llength $kept] && [regexp {unclocked register} [lindex $kept end]]} {
    set kept [lrange $kept 0 end-1]
}
set setup_report [join $kept "\n"]
if {[string trim $setup_report] ne ""} {
    lappend faults "timing setup:\n$setup_report"
}

# Macros
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$inst getOrient] ne "MX"} {
        lappend faults "macro $name is turned [$inst getOrient], so its pins do not face north"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 12} {
    lappend faults "[llength $macros] macros, 12 expected"
}

# Supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}
# Before legalization the cells are off the rails, so only the grid and the
# macros are checked then.
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
foreach net {VDD VSS} {
    if {$legal} {
        set failed [catch {check_power_grid -net $net} message]
    } else {
        set failed [catch {check_power_grid -net $net -floorplanning} message]
    }
    if {$failed} {
        lappend faults "power grid $net: $message"
    }
}
if {$legal && [catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 49] {
        puts "FAULT: $fault"
    }
    error "[llength $faults] faults in the $::env(CHECK_STAGE) checkpoint"
}
puts "design checks passed with $mode_sdc: constraints, endpoints, macros, supplies"
