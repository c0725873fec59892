// Four-state check that no control output is unknown after reset
`timescale 1ns/1ps

module xcheck_tb;

  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;
  logic [63:0] s_axis_tdata;
  logic [1:0] s_axis_tdest;
  logic s_axis_tvalid;
  wire s_axis_tready;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic [15:0] offset_data;
  logic offset_valid;
  wire offset_ready;
  wire [255:0] pix_data;
  wire pix_valid;
  wire pix_last;
  logic pix_ready;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  integer unknown;
  logic checking;

  care_area_decompressor dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .offset_data(offset_data),
    .offset_valid(offset_valid),
    .offset_ready(offset_ready),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_last(pix_last),
    .pix_ready(pix_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    clk_core = 1'b0;
    forever #3.5 clk_core = ~clk_core;
  end

  initial begin
    clk_fabric = 1'b0;
    #1.3;
    forever #5.0 clk_fabric = ~clk_fabric;
  end

  task automatic check_outputs(input string phase);
    if ($isunknown({s_axis_tready, ahb_hreadyout, ahb_hresp, offset_ready, pix_valid, pix_last})) begin
      unknown = unknown + 1;
      if (unknown <= 8)
        $display("XCHECK unknown control output %s at %0t: s_axis_tready=%b ahb_hreadyout=%b ahb_hresp=%b offset_ready=%b pix_valid=%b pix_last=%b",
                 phase, $time, s_axis_tready, ahb_hreadyout, ahb_hresp, offset_ready, pix_valid, pix_last);
    end
  endtask

  always @(posedge clk_core)
    if (checking)
      check_outputs("on clk_core");

  always @(posedge clk_fabric)
    if (checking)
      check_outputs("on clk_fabric");

  // Every input is driven from the start, the design starts from X
  initial begin
    unknown = 0;
    checking = 1'b0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    s_axis_tdata = 64'h0;
    s_axis_tdest = 2'd0;
    s_axis_tvalid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    offset_data = 16'h0;
    offset_valid = 1'b0;
    pix_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;

    // outputs settle during reset, then must stay known
    repeat (4) @(negedge clk_fabric);
    checking = 1'b1;
    repeat (4) @(negedge clk_fabric);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (100) @(negedge clk_core);

    // one register read and an offered offset sample
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = 12'h004;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    offset_valid = 1'b1;
    offset_data = 16'h0800;
    repeat (200) @(negedge clk_core);

    if (unknown != 0) begin
      $display("XCHECK FAIL: %0d samples with an unknown control output", unknown);
      $error("unknown control output after reset");
      $finish;
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
