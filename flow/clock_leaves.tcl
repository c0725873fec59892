# Clock nets of a routed database, one line each, for scripts/leaf_budget.py

# Each clock net driven by a cell: its driver, the driver's master and centre
# in um, its input pins, how many of them are register clock pins (CLK), and
# the clock port at the root of the tree with 1 where a clock gate (a cell
# with a CLK pin) lies on the way there. Reads LEAVES_DB, writes LEAVES_OUT.

read_db $::env(LEAVES_DB)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc clock_root {net} {
    set gated 0
    while 1 {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list [[lindex $bterms 0] getName] $gated]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [list - $gated]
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
            return [list - $gated]
        }
        set net [[lindex $inputs 0] getNet]
    }
}

set out [open $::env(LEAVES_OUT) w]
puts $out "net\tdriver\tmaster\tx_um\ty_um\tsinks\tregisters\troot\tgated"
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set sinks 0
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr sinks
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    set inst [$driver getInst]
    set box [$inst getBBox]
    lassign [clock_root $net] root gated
    puts $out [format "%s\t%s\t%s\t%.2f\t%.2f\t%d\t%d\t%s\t%d" [$net getName] [$inst getName] \
        [[$inst getMaster] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $sinks $registers $root $gated]
    incr count
}
close $out
puts "clock_leaves: $count clock nets written to $::env(LEAVES_OUT)"
