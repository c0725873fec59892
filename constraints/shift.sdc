# Care-area decompressor, scan shift mode

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
# The crossings keep the functional core period, which a speed grade sets
# before this file is read.
if {![info exists ::core_period]} {
    set ::core_period 7.0
}

# Clocks
# Both clocks come from the tester at 25 MHz.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.04 [get_clocks {clk_core clk_fabric}]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# The chains shift, so every flop takes its scan input and every clock gate is
# open. test_mode hands the raw reset pins to the tester past the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers, loads and limits
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.2 [current_design]
set_max_transition -clock_path 0.9 [all_clocks]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fabric_edge [at_mean_arrival clk_fabric]

# Ports
# Every port has a quarter of the 40-ns period on its own clock. The raw resets
# reach the registers of both domains past the bypassed synchronizers, so they
# and the scan controls get both clocks.
set fabric_ports [get_ports {s_axis_tdata* s_axis_tdest* s_axis_tvalid ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[7]}]
set fabric_outputs [get_ports {s_axis_tready ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[7]}]
set core_ports [get_ports {offset_data* offset_valid pix_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {offset_ready pix_data* pix_valid pix_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set both_clock_ports [get_ports {scan_en test_mode rst_core_n rst_fabric_n}]
set_input_delay {*}$fabric_edge -max 10.0 $fabric_ports
set_input_delay {*}$fabric_edge -min 0.0 $fabric_ports
set_output_delay {*}$fabric_edge -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0.0 $fabric_outputs
set_input_delay {*}$core_edge -max 10.0 $core_ports
set_input_delay {*}$core_edge -min 0.0 $core_ports
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_input_delay {*}$core_edge -max 10.0 $both_clock_ports
set_input_delay {*}$core_edge -min 0.0 $both_clock_ports
set_input_delay {*}$fabric_edge -max 10.0 -add_delay $both_clock_ports
set_input_delay {*}$fabric_edge -min 0.0 -add_delay $both_clock_ports

# Crossings
# The clocks are asynchronous. Each crossing below is bounded to one core
# period, so that a bit never spends more than a period on the wire, and has
# no hold check. Every other path between the clocks stays timed and fails.

# Code-buffer Gray pointers, one sync_cell a bit
set write_pointer_sync [get_pins -hierarchical {*u_code_buffer.g_sync*u_write_sync.stage_first*/D}]
set read_pointer_sync [get_pins -hierarchical {*u_code_buffer.g_sync*u_read_sync.stage_first*/D}]
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to $write_pointer_sync
set_false_path -hold -from [get_clocks clk_fabric] -to $write_pointer_sync
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk_core] -to $read_pointer_sync
set_false_path -hold -from [get_clocks clk_core] -to $read_pointer_sync

# Register handshake toggles
set request_sync [get_pins -hierarchical {u_register_file.u_request_sync.stage_first*/D}]
set acknowledge_sync [get_pins -hierarchical {u_ahb_slave.u_acknowledge_sync.stage_first*/D}]
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to $request_sync
set_false_path -hold -from [get_clocks clk_fabric] -to $request_sync
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk_core] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk_core] -to $acknowledge_sync

# Core readiness for the stream, a level synchronized on the fabric side
set core_ready_sync [get_pins -hierarchical {u_core_ready_sync.stage_first*/D}]
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk_core] -to $core_ready_sync
set_false_path -hold -from [get_clocks clk_core] -to $core_ready_sync

# Held AHB access
# The AHB slave holds the address, write flag and write data from before the
# request toggle until the acknowledge returns, and the register file holds its
# read data from before the acknowledge until the next access. Each side reads
# the other's words only after its synchronizer has seen the toggle.
set held_request [get_cells {u_ahb_slave.hold_address* u_ahb_slave.hold_write* u_ahb_slave.hold_data*}]
set held_response [get_cells {u_register_file.read_data*}]
set_max_delay $::core_period -ignore_clock_latency -from $held_request -to [get_clocks clk_core]
set_false_path -hold -from $held_request -to [get_clocks clk_core]
set_max_delay $::core_period -ignore_clock_latency -from $held_response -to [get_clocks clk_fabric]
set_false_path -hold -from $held_response -to [get_clocks clk_fabric]
