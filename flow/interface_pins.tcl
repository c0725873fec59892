# Pins from the interface's port list and the band geometry
# Every position is computed here, so a change of the netlist moves no pin.
# Sourced by the floorplan in place of the pin placer.

set block [ord::get_db_block]
set pin_short 0.2
set pin_long 0.72

proc on_track {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

proc place_edge_pin {name edge position} {
    global die_width die_height pin_layer_horizontal pin_layer_vertical track_pitch_x track_pitch_y pin_short pin_long
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
        error "the interface's port $name is not in the netlist"
    }
    switch $edge {
        north {
            set location [list [on_track $position $track_pitch_x] [expr {$die_height - $pin_long / 2}]]
            place_pin -pin_name $name -layer $pin_layer_vertical -location $location -pin_size [list $pin_short $pin_long]
        }
        south {
            set location [list [on_track $position $track_pitch_x] [expr {$pin_long / 2}]]
            place_pin -pin_name $name -layer $pin_layer_vertical -location $location -pin_size [list $pin_short $pin_long]
        }
        east {
            set location [list [expr {$die_width - $pin_long / 2}] [on_track $position $track_pitch_y]]
            place_pin -pin_name $name -layer $pin_layer_horizontal -location $location -pin_size [list $pin_long $pin_short]
        }
        west {
            set location [list [expr {$pin_long / 2}] [on_track $position $track_pitch_y]]
            place_pin -pin_name $name -layer $pin_layer_horizontal -location $location -pin_size [list $pin_long $pin_short]
        }
    }
}

# Spread names evenly over a span, in list order, each at the middle of its
# slot. An empty name leaves its slot free, as a gap between groups.
proc spread_pins {names edge low high} {
    set pitch [expr {($high - $low) / [llength $names]}]
    set index 0
    foreach name $names {
        if {$name ne ""} {
            place_edge_pin $name $edge [expr {$low + ($index + 0.5) * $pitch}]
        }
        incr index
    }
    return $pitch
}

set pin_gap {{} {} {} {}}
set placed_pins {}

# North edge: stream and register interfaces in groups over the west part,
# with the fabric clock in the gap between them
set stream_pins [concat [bus_bits s_axis_tdata 0 63] [bus_bits s_axis_tdest 0 1] s_axis_tvalid s_axis_tready]
set register_pins [concat ahb_hsel [bus_bits ahb_haddr 0 11] [bus_bits ahb_htrans 0 1] ahb_hwrite \
    [bus_bits ahb_hsize 0 2] [bus_bits ahb_hwdata 0 31] ahb_hready [bus_bits ahb_hrdata 0 31] ahb_hreadyout ahb_hresp \
    rst_fabric_n]
set north_pins [concat $stream_pins $pin_gap clk_fabric $pin_gap $register_pins]
set north_pitch [spread_pins $north_pins north [expr {$die_margin_x + 10}] [expr {$die_margin_x + $north_pin_span}]]
lappend placed_pins clk_fabric {*}$stream_pins {*}$register_pins

# West edge: the stage offset at mid-height
set offset_pins [concat [bus_bits offset_data 0 15] offset_valid offset_ready]
spread_pins $offset_pins west [expr {$middle - $west_pin_span / 2}] [expr {$middle + $west_pin_span / 2}]
lappend placed_pins {*}$offset_pins

# East edge: lane k's pixels within band k in bit order, and the handshake
# at mid-height, where pix_ready is nearest to all four bands
for {set lane 0} {$lane < $band_count} {incr lane} {
    set lane_pins [bus_bits pix_data [expr {64 * $lane}] [expr {64 * $lane + 63}]]
    spread_pins $lane_pins east [expr {$band_bottom($lane) + 10}] [expr {$band_bottom([expr {$lane + 1}]) - 10}]
    lappend placed_pins {*}$lane_pins
}
spread_pins {pix_valid pix_ready pix_last} east [expr {$middle - 6}] [expr {$middle + 6}]
lappend placed_pins pix_valid pix_ready pix_last

# South edge: the core clock under the central channel, reset and scan west of it
place_edge_pin clk_core south $central_channel_middle
set south_pins [list rst_core_n test_mode scan_en]
for {set chain 0} {$chain < 8} {incr chain} {
    lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $south_pins south [expr {$die_margin_x + 10}] [expr {$central_channel_middle - 10}]
lappend placed_pins clk_core {*}$south_pins

# Every signal port has exactly one place
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
if {[llength [lsort -unique $placed_pins]] != [llength $placed_pins] || [llength $placed_pins] != $signal_pins} {
    error "[llength $placed_pins] pins placed by the interface's list for $signal_pins signal ports"
}
puts "pins placed from the interface's port list: [llength $placed_pins], north pitch [format %.2f $north_pitch] um"
