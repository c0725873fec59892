# Settings from the clock tree to the GDS, by stage

# Corners
set fast_libs [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${run_list_master}_fast_1p32V_m55C.lib \
    $kit/sg13g2_sram/lib/${code_buffer_master}_fast_1p32V_m55C.lib]
set rcx_rules $platform/IHP_rcx_patterns.rules
# The platform's wire values put 2 ohms on a via, and sign-off reads the kit's
# 20 ohms (4 and 2.2 on the top vias), which matters on long nets with many
# layer changes. Estimates and extraction take the kit's values.
set via_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set shift_sdc constraints/shift.sdc

# Clock tree
# The slew aim is for the slow corner. Sign-off holds clock pins to 150 ps at
# the typical corner, where edges are about two thirds as long.
set clock_buffer sg13g2_buf_16
set clock_tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_max_fanout 8
set clock_sink_slew 0.20
set clock_max_skew 0.25
set trunk_repeat_distance 420.0
set macro_clock_lead 0.30
set clock_tree_hook tools/clock_tree_hook.tcl

# Repair after the tree
# Setup keeps 0.3 ns in hand, because sign-off's extraction reads long nets
# slower than the estimates here (one path lost 0.3 ns between the two). Hold
# into the SRAM inputs needs real margin too: their hold time grows with slew.
# The slew margin keeps data nets under 0.9 ns, revision B's limit.
set setup_margin 0.30
set hold_margin 0.10
set slew_margin 25
set reset_delay_cell sg13g2_dlygate4sd3_1
set macro_input_slew 0.25
set macro_input_buffer sg13g2_buf_4

# Global route
# Metal2 and Metal3 keep 30% of their tracks back for the detailed router's
# pin access. The tighter 0.55 to 0.65 on Metal2 left the west column short
# of tracks at the band boundaries.
set layer_adjustments {Metal2 0.30 Metal3 0.30 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# Detailed route and fill
set route_threads 8
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Settings of a revision that the flow builds afresh, read over the above
if {[info exists ::env(FLOW_REVISION_SETTINGS)] && $::env(FLOW_REVISION_SETTINGS) ne ""} {
    source $::env(FLOW_REVISION_SETTINGS)
}
