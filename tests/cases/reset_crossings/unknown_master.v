// A register whose cell the library does not describe
module unknown_master (clk_core, rst_core_n, rst_fabric_n, test_mode, scan_en, data_in, data_out);
 input clk_core;
 input rst_core_n;
 input rst_fabric_n;
 input test_mode;
 input scan_en;
 input data_in;
 output data_out;

 wire middle;

 sg13g2_dfrbpq_1 \u_register_file.drain  (.CLK(clk_core), .D(data_in), .RESET_B(rst_core_n), .Q(middle));
 sg13g2_dfrbpq_9 \u_register_file.access  (.CLK(clk_core), .D(middle), .RESET_B(rst_core_n), .Q(data_out));
endmodule
