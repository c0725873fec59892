// The released core end: an access strobe on the combined reset writes a core-reset register
module combined_reset (clk_core, clk_fabric, rst_core_n, rst_fabric_n, test_mode, scan_en, request_in, write_in, drain);
 input clk_core;
 input clk_fabric;
 input rst_core_n;
 input rst_fabric_n;
 input test_mode;
 input scan_en;
 input request_in;
 input write_in;
 output drain;

 wire one;
 wire core_first;
 wire core_second;
 wire core_rst_n;
 wire fabric_in_core_first;
 wire fabric_in_core_second;
 wire fabric_reset_core_n;
 wire core_handshake_rst_n;
 wire access;
 wire drain_next;

 sg13g2_tiehi tie_one (.L_HI(one));

 // Reset network
 sg13g2_dfrbpq_1 \u_core_reset.stage_first  (.CLK(clk_core), .D(one), .RESET_B(rst_core_n), .Q(core_first));
 sg13g2_dfrbpq_1 \u_core_reset.stage_second  (.CLK(clk_core), .D(core_first), .RESET_B(rst_core_n), .Q(core_second));
 sg13g2_mux2_1 core_reset_select (.A0(core_second), .A1(rst_core_n), .S(test_mode), .X(core_rst_n));
 sg13g2_dfrbpq_1 \u_fabric_reset_in_core.stage_first  (.CLK(clk_core), .D(one), .RESET_B(rst_fabric_n), .Q(fabric_in_core_first));
 sg13g2_dfrbpq_1 \u_fabric_reset_in_core.stage_second  (.CLK(clk_core), .D(fabric_in_core_first), .RESET_B(rst_fabric_n), .Q(fabric_in_core_second));
 sg13g2_mux2_1 fabric_in_core_select (.A0(fabric_in_core_second), .A1(rst_fabric_n), .S(test_mode), .X(fabric_reset_core_n));
 sg13g2_and2_1 core_handshake_reset (.A(core_rst_n), .B(fabric_reset_core_n), .X(core_handshake_rst_n));

 // Access strobe and one core register
 sg13g2_dfrbpq_1 \u_register_file.access$_DFF_PN0_  (.CLK(clk_core), .D(request_in), .RESET_B(core_handshake_rst_n), .Q(access));
 sg13g2_and2_1 drain_write (.A(access), .B(write_in), .X(drain_next));
 sg13g2_dfrbpq_1 \u_register_file.drain$_DFF_PN0_  (.CLK(clk_core), .D(drain_next), .RESET_B(core_rst_n), .Q(drain));
endmodule
