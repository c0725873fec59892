# Sharp edges at the SRAM inputs

# The SRAMs' hold times grow with the slew at their pins, so every input pin
# whose estimated slew is over macro_input_slew gets a buffer of its own beside
# it. Hold repair puts slow delay cells on these nets, and one of them may feed
# pins of two macros 440 um apart. The placement estimate is used, because the
# global route of a net into a macro pin can show almost no wire (0.006 pF
# for 440 um, against 0.083 pF extracted).
proc sharpen_macro_inputs {} {
    global macro_input_slew macro_input_buffer
    estimate_parasitics -placement
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set count 0
    foreach pin [get_pins -of_objects [get_cells -quiet *u_macro]] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
        if {[get_property $pin slew_max] <= $macro_input_slew} continue
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {[$box yMax] / double($dbu) + 12.0}]
        set buffer [insert_buffer -buffer_cell $macro_input_buffer -load_pins $pin -location [list $x $y] \
            -buffer_name macro_input -net_name macro_input]
        set_dont_touch $buffer
        incr count
    }
    puts "buffers at SRAM inputs: $count"
}
