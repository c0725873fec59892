// Care-area run-length decompressor: four lanes of code buffer and row decoder, the pixel pipeline
// behind them, the AHB-Lite register path and the reset network of the two clock domains.
module care_area_decompressor #(
    parameter EDGES_PER_CYCLE = 4
) (
    input          clk_core,
    input          clk_fabric,
    input          rst_core_n,
    input          rst_fabric_n,
    input  [63:0]  s_axis_tdata,
    input  [1:0]   s_axis_tdest,
    input          s_axis_tvalid,
    output         s_axis_tready,
    input          ahb_hsel,
    input  [11:0]  ahb_haddr,
    input  [1:0]   ahb_htrans,
    input          ahb_hwrite,
    input  [2:0]   ahb_hsize,
    input  [31:0]  ahb_hwdata,
    input          ahb_hready,
    output [31:0]  ahb_hrdata,
    output         ahb_hreadyout,
    output         ahb_hresp,
    input  [15:0]  offset_data,
    input          offset_valid,
    output         offset_ready,
    output [255:0] pix_data,
    output         pix_valid,
    output         pix_last,
    input          pix_ready,
    input          scan_en,
    input          test_mode,
    // The scan chains are stitched in the layout flow, which connects these ports
    /* verilator lint_off UNUSEDSIGNAL */
    input  [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [7:0]   scan_out
);

    // Reset network
    wire core_rst_n;
    wire fabric_rst_n;
    wire fabric_reset_core_n;
    wire core_reset_fabric_n;
    wire flush;
    wire core_in_reset;

    reset_sync u_core_reset (
        .clk        (clk_core),
        .rst_n_raw  (rst_core_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n)
    );

    reset_sync u_fabric_reset (
        .clk        (clk_fabric),
        .rst_n_raw  (rst_fabric_n),
        .test_mode  (test_mode),
        .rst_n_sync (fabric_rst_n)
    );

    // Each domain sees the other's reset at once, and releases it on its own clock
    reset_sync u_fabric_reset_in_core (
        .clk        (clk_core),
        .rst_n_raw  (rst_fabric_n),
        .test_mode  (test_mode),
        .rst_n_sync (fabric_reset_core_n)
    );

    reset_sync u_core_reset_in_fabric (
        .clk        (clk_fabric),
        .rst_n_raw  (rst_core_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_reset_fabric_n)
    );

    sync_cell u_flush_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (!fabric_reset_core_n),
        .q     (flush)
    );

    sync_cell u_core_in_reset_sync (
        .clk   (clk_fabric),
        .rst_n (fabric_rst_n),
        .d     (!core_reset_fabric_n),
        .q     (core_in_reset)
    );

    wire stream_rst_n = fabric_rst_n & core_reset_fabric_n;
    wire core_handshake_rst_n = core_rst_n & fabric_reset_core_n;

    // Core readiness for the stream. It drops at once with either reset and rises only after the
    // flush and the output stage's drain are over.
    wire pipeline_flushing;
    wire core_ready_fabric;
    reg  core_ready;

    always @(posedge clk_core or negedge core_handshake_rst_n) begin
        if (!core_handshake_rst_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= !flush & !pipeline_flushing;
        end
    end

    sync_cell u_core_ready_sync (
        .clk   (clk_fabric),
        .rst_n (stream_rst_n),
        .d     (core_ready),
        .q     (core_ready_fabric)
    );

    // Stream steering
    wire [3:0]   buffer_write_valid;
    wire [127:0] buffer_write_data;
    wire [3:0]   buffer_write_ready;
    wire         clear_align_discards;
    wire         clear_overlong_discards;
    wire         aligning;
    wire [15:0]  align_discards;
    wire [15:0]  overlong_discards;

    stream_steering u_stream_steering (
        .clk                     (clk_fabric),
        .rst_n                   (stream_rst_n),
        .counter_rst_n           (fabric_rst_n),
        .scan_en                 (scan_en),
        .s_axis_tdata            (s_axis_tdata),
        .s_axis_tdest            (s_axis_tdest),
        .s_axis_tvalid           (s_axis_tvalid),
        .s_axis_tready           (s_axis_tready),
        .core_ready              (core_ready_fabric),
        .write_valid             (buffer_write_valid),
        .write_data              (buffer_write_data),
        .write_ready             (buffer_write_ready),
        .clear_align_discards    (clear_align_discards),
        .clear_overlong_discards (clear_overlong_discards),
        .aligning                (aligning),
        .align_discards          (align_discards),
        .overlong_discards       (overlong_discards)
    );

    // Lanes
    wire [3:0]  run_valid;
    wire [3:0]  run_ready;
    wire [47:0] run_start;
    wire [31:0] run_region;
    wire [3:0]  run_first;
    wire [3:0]  run_last;
    wire [3:0]  error_event;
    wire [3:0]  decoder_idle;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire        code_valid;
            wire [31:0] code_data;
            wire        code_pop;

            code_buffer u_code_buffer (
                .fabric_clk   (clk_fabric),
                .fabric_rst_n (stream_rst_n),
                .write_valid  (buffer_write_valid[lane]),
                .write_data   (buffer_write_data[32 * lane +: 32]),
                .write_ready  (buffer_write_ready[lane]),
                .clk          (clk_core),
                .rst_n        (core_rst_n),
                .flush        (flush),
                .scan_en      (scan_en),
                .code_valid   (code_valid),
                .code_data    (code_data),
                .code_pop     (code_pop)
            );

            row_decoder u_row_decoder (
                .clk         (clk_core),
                .rst_n       (core_rst_n),
                .flush       (flush),
                .scan_en     (scan_en),
                .code_valid  (code_valid),
                .code_data   (code_data),
                .code_pop    (code_pop),
                .run_valid   (run_valid[lane]),
                .run_ready   (run_ready[lane]),
                .run_start   (run_start[12 * lane +: 12]),
                .run_region  (run_region[8 * lane +: 8]),
                .run_first   (run_first[lane]),
                .run_last    (run_last[lane]),
                .error_event (error_event[lane]),
                .idle        (decoder_idle[lane])
            );
        end
    endgenerate

    // Register path
    wire         request_toggle;
    wire [9:0]   request_address;
    wire         request_write;
    wire [31:0]  request_data;
    wire         acknowledge_toggle;
    wire [31:0]  response_data;
    wire         offset_drain;
    wire [543:0] remap_table;
    wire [95:0]  windows;
    wire         row_done;
    wire         pipeline_idle;
`ifdef STALL_COUNTERS
    wire [3:0]   stall_event;
`endif

    ahb_slave u_ahb_slave (
        .clk                     (clk_fabric),
        .rst_n                   (fabric_rst_n),
        .handshake_rst_n         (stream_rst_n),
        .scan_en                 (scan_en),
        .ahb_hsel                (ahb_hsel),
        .ahb_haddr               (ahb_haddr),
        .ahb_htrans              (ahb_htrans),
        .ahb_hwrite              (ahb_hwrite),
        .ahb_hsize               (ahb_hsize),
        .ahb_hwdata              (ahb_hwdata),
        .ahb_hready              (ahb_hready),
        .ahb_hrdata              (ahb_hrdata),
        .ahb_hreadyout           (ahb_hreadyout),
        .ahb_hresp               (ahb_hresp),
        .core_in_reset           (core_in_reset),
        .aligning                (aligning),
        .align_discards          (align_discards),
        .overlong_discards       (overlong_discards),
        .clear_align_discards    (clear_align_discards),
        .clear_overlong_discards (clear_overlong_discards),
        .request_toggle          (request_toggle),
        .request_address         (request_address),
        .request_write           (request_write),
        .request_data            (request_data),
        .acknowledge_toggle      (acknowledge_toggle),
        .response_data           (response_data)
    );

    register_file u_register_file (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .handshake_rst_n    (core_handshake_rst_n),
        .scan_en            (scan_en),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_data       (request_data),
        .acknowledge_toggle (acknowledge_toggle),
        .response_data      (response_data),
        .error_event        (error_event),
`ifdef STALL_COUNTERS
        .stall_event        (stall_event),
`endif
        .row_done           (row_done),
        .idle               (pipeline_idle & (&decoder_idle)),
        .offset_drain       (offset_drain),
        .remap_table        (remap_table),
        .windows            (windows)
    );

    // Pixel pipeline
    pixel_pipeline #(
        .EDGES_PER_CYCLE (EDGES_PER_CYCLE)
    ) u_pixel_pipeline (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .flush        (flush),
        .scan_en      (scan_en),
        .run_valid    (run_valid),
        .run_ready    (run_ready),
        .run_start    (run_start),
        .run_region   (run_region),
        .run_first    (run_first),
        .run_last     (run_last),
        .remap_table  (remap_table),
        .windows      (windows),
        .offset_drain (offset_drain),
        .offset_data  (offset_data),
        .offset_valid (offset_valid),
        .offset_ready (offset_ready),
        .pix_data     (pix_data),
        .pix_valid    (pix_valid),
        .pix_last     (pix_last),
        .pix_ready    (pix_ready),
`ifdef STALL_COUNTERS
        .stall_event  (stall_event),
`endif
        .idle         (pipeline_idle),
        .row_done     (row_done),
        .flushing     (pipeline_flushing)
    );

    assign scan_out = 8'd0;

endmodule
