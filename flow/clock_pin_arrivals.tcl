# Arrival at every pin of every clock net at one corner, on sign-off's parasitics

source flow/settings.tcl
source flow/route_settings.tcl

set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set spef $::env(REPORT_SPEF_DIR)/$corner.spef
if {![file isfile $spef] || [file size $spef] == 0} {
    error "no parasitics for $corner: $spef is missing or empty"
}

# Views of the corner
# The SRAMs have no view at -40 C. Their fast view is the one at -55 C, which
# sign-off reads too.
set corner_libs [dict create \
    slow_1p08V_125C $slow_libs \
    typ_1p20V_25C [list \
        $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $kit/sg13g2_sram/lib/${run_list_master}_typ_1p20V_25C.lib \
        $kit/sg13g2_sram/lib/${code_buffer_master}_typ_1p20V_25C.lib] \
    fast_1p32V_m40C $fast_libs]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_def $::env(REPORT_DEF)
set_thread_count $::env(REPORT_THREADS)

# Constraints and parasitics
# The SPEF is read before the SDC, so that its port delays count from clock
# arrivals on the real wires, and again after it, because the timer keeps the
# net models of the moment those arrivals were asked for.
set mode_sdc [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
read_spef $spef
set ::clock_tree_built 1
foreach sdc $mode_sdc {read_sdc $sdc}
foreach sdc $::env(REPORT_EXTRA_SDC) {
    read_sdc $sdc
}
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# One line a pin: clock net, instance/pin, in or out, master, latest rising
# arrival in ns. scripts/sink_paths.py compares two such tables. Writes
# REPORT_PIN_TABLE.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set channel [open $::env(REPORT_PIN_TABLE) w]
puts $channel "net\tpin\tdirection\tmaster\tlate_ns"
set count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "no timing pin for $name"
        }
        set arrival [get_property $pin arrival_max_rise]
        puts $channel [format "%s\t%s\t%s\t%s\t%s" [$net getName] $name \
            [expr {[$iterm isOutputSignal] ? "out" : "in"}] [[$inst getMaster] getName] $arrival]
        incr count
    }
}
close $channel
puts "clock_pin_arrivals: $count pins written to $::env(REPORT_PIN_TABLE)"
