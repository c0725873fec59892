# Trees of the held inputs

# scan_en and test_mode are constant in both modes, so the timer gives their
# trees no edge, and setup repair sizes their cells down and strings weak
# buffers into them. Sign-off reads their slew all the same. They are repaired
# last, with the case analysis lifted and on the placement estimate (the global
# route shows some long nets with almost no wire), and their buffers and
# inverters are then kept from later sizing.
proc held_tree_cells {ports} {
    set block [ord::get_db_block]
    set cells {}
    set queue {}
    foreach port $ports {
        lappend queue [[$block findBTerm $port] getNet]
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
                lappend cells [$inst getName]
                lappend queue [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            }
        }
    }
    return $cells
}

proc repair_held_nets {ports} {
    global slew_margin
    set cells [held_tree_cells $ports]
    if {[llength $cells]} {
        unset_dont_touch [get_cells $cells]
    }

    # The estimate must follow the lifted case analysis, or the repair still
    # takes the nets for constant.
    unset_case_analysis [get_ports $ports]
    estimate_parasitics -placement
    repair_design -slew_margin $slew_margin
    set_case_analysis 0 [get_ports $ports]

    # Extraction reads long nets slower than the estimate, so every cell of
    # the trees that drives a net of over 300 um is given size 8.
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set cells [held_tree_cells $ports]
    set resized 0
    foreach name $cells {
        set inst [$block findInst $name]
        regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size
        set net [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        set box [odb::Rect]
        $box mergeInit
        foreach iterm [$net getITerms] {
            $box merge [$iterm getBBox]
        }
        set span [expr {double([$box dx] + [$box dy]) / $dbu}]
        set wanted [expr {$span > 300.0 ? 8 : $size}]
        if {$size < $wanted} {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$wanted]
            incr resized
        }
    }
    set_dont_touch [get_cells $cells]
    estimate_parasitics -placement
    puts "held trees: [llength $cells] cells kept, $resized sized up"
}
