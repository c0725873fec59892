# Pins of the released footprint
# Every signal pin takes the layer, shape and place that it has in the
# released layout, so that a top can place this revision where the others go.
# Sourced by the floorplan in place of the pin placer.

set channel [open $released_pins_def]
set released [read $channel]
close $channel
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $released -> def_units]} {
    error "$released_pins_def has no UNITS line"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $released -> pin_section]} {
    error "$released_pins_def has no PINS section"
}

set copied 0
foreach entry [regexp -all -inline {\n\s*- [^;]*;} $pin_section] {
    if {[string match {*+ SPECIAL*} $entry]} continue
    if {![regexp {^\s*- (\S+) } $entry -> name]} {
        error "unreadable pin in $released_pins_def: $entry"
    }
    if {[regexp -all {\+ LAYER} $entry] != 1} {
        error "pin $name of $released_pins_def has not exactly one shape"
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
        || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient]} {
        error "pin $name of $released_pins_def has no shape or place"
    }
    # A shape that is symmetric about the pin's origin has the same box in
    # every orientation.
    if {$x1 != -$x2 || $y1 != -$y2} {
        error "pin $name of $released_pins_def has a shape that is not centred on its origin"
    }
    set width [expr {double($x2 - $x1) / $def_units}]
    set height [expr {double($y2 - $y1) / $def_units}]
    if {$orient in {E W FE FW}} {
        lassign [list $height $width] width height
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $def_units}] [expr {double($y) / $def_units}]] \
        -pin_size [list $width $height]
    incr copied
}
set signal_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
if {$copied != $signal_pins} {
    error "$copied pins copied from $released_pins_def for $signal_pins signal pins"
}
puts "pins copied from the released footprint: $copied"
