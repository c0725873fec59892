// Reset pins that reach no reset port: an undriven net and a data input
module reset_undriven (clk_core, rst_core_n, rst_fabric_n, test_mode, scan_en, data_in, first_out, second_out);
 input clk_core;
 input rst_core_n;
 input rst_fabric_n;
 input test_mode;
 input scan_en;
 input data_in;
 output first_out;
 output second_out;

 wire floating_reset;
 wire gated_reset;

 sg13g2_dfrbpq_1 \u_register_file.drain  (.CLK(clk_core), .D(data_in), .RESET_B(floating_reset), .Q(first_out));
 sg13g2_and2_1 reset_gate (.A(rst_core_n), .B(data_in), .X(gated_reset));
 sg13g2_dfrbpq_1 \u_register_file.access  (.CLK(clk_core), .D(data_in), .RESET_B(gated_reset), .Q(second_out));
endmodule
