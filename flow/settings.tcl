# Layout settings, by stage

set design care_area_decompressor
set build $::env(BUILD_DIR)
# Standard cells come from the flow platform's copy of the kit, which sign-off
# reads too, and the SRAMs from the kit itself.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set run_list_master RM_IHPSG13_1P_256x32_c2_bm_bist
set code_buffer_master RM_IHPSG13_2P_256x32_c2_bm_bist

# Views
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/$run_list_master.lef \
    $kit/sg13g2_sram/lef/$code_buffer_master.lef]
set slow_libs [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${run_list_master}_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${code_buffer_master}_slow_1p08V_125C.lib]
set wire_rc $platform/setRC.tcl
set func_sdc constraints/func.sdc

# Floorplan
# The outline is fixed since RTL freeze, sized for 53% utilization in a 4:3
# rectangle as the plan derives it. Width beyond a band's macro row and its
# channels goes to the west column, which holds the register file, the remap
# table and the run editors, and all vertical traffic.
set core_width 2073.12
set core_height 1557.36
set target_utilization 0.53
# Margins are whole sites and rows so that tracks and rows start in step.
set die_margin_x 20.16
set die_margin_y 18.90
set site_width 0.48
set row_height 3.78
set band_count 4
set west_column 150.0
set central_channel 60.0
set run_list_gap 20.0
set east_channel 50.0
set macro_halo 10.0
set channel_density 30
set remap_logic_prefixes {u_register_file. u_pixel_pipeline.g_lane[0].u_run_editor.
    u_pixel_pipeline.g_lane[1].u_run_editor. u_pixel_pipeline.g_lane[2].u_run_editor.
    u_pixel_pipeline.g_lane[3].u_run_editor.}
set remap_region_height 640.0
set remap_padding 2
set lane_prefixes {g_lane[LANE]. u_pixel_pipeline.g_lane[LANE].u_run_fifo.
    u_pixel_pipeline.g_lane[LANE].u_expander. u_pixel_pipeline.u_output_stage.g_lane[LANE].}
set east_free_width 60.0
set label_fanout_limit 24
set routing_layers Metal1-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set north_pin_span 900.0
set west_pin_span 200.0

# Power grid
set rail_width 0.44
set strap_width 8.0
set strap_pitch 60.0
set rail_via_columns 4
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# Scan
# Flops swap to the scan flop with the same reset and outputs.
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_fabric}
set scan_row_pitch 20.0

# Placement
set placement_density 0.62

# Cells that repair must not add
set repair_dont_use {
    sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
    sg13g2_sighold sg13g2_antennanp sg13g2_decap* sg13g2_fill*
    sg13g2_dfrbp* sg13g2_sdfbbp_1
}
set port_buffer sg13g2_buf_4

# Settings of a revision that the flow builds afresh, read over the above
if {[info exists ::env(FLOW_REVISION_SETTINGS)] && $::env(FLOW_REVISION_SETTINGS) ne ""} {
    source $::env(FLOW_REVISION_SETTINGS)
}
