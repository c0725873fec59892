// Two-port 256x32 SRAM: port A writes on write_clk, port B reads on read_clk
module sram_2p_256x32 (
    input         write_clk,
    input         write_enable,
    input  [7:0]  write_address,
    input  [31:0] write_data,
    input         read_clk,
    input         read_enable,
    input  [7:0]  read_address,
    output [31:0] read_data
);

    // Port A's read data is left open because that port only writes
    /* verilator lint_off PINCONNECTEMPTY */
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (write_clk),
        .A_MEN       (write_enable),
        .A_WEN       (write_enable),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (read_clk),
        .B_MEN       (read_enable),
        .B_WEN       (1'b0),
        .B_REN       (read_enable),
        .B_ADDR      (read_address),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (read_data),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
