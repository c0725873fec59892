// Back half of the lanes: run editors, run FIFOs, expanders, offset input and output stage
module pixel_pipeline #(
    parameter EDGES_PER_CYCLE = 4
) (
    input          clk,
    input          rst_n,
    input          flush,
    input          scan_en,
    input  [3:0]   run_valid,
    output [3:0]   run_ready,
    input  [47:0]  run_start,
    input  [31:0]  run_region,
    input  [3:0]   run_first,
    input  [3:0]   run_last,
    input  [543:0] remap_table,
    input  [95:0]  windows,
    input          offset_drain,
    input  [15:0]  offset_data,
    input          offset_valid,
    output         offset_ready,
    output [255:0] pix_data,
    output         pix_valid,
    output         pix_last,
    input          pix_ready,
`ifdef STALL_COUNTERS
    output [3:0]   stall_event,
`endif
    output         idle,
    output         row_done,
    output         flushing
);

    localparam EDGES = EDGES_PER_CYCLE;

    // Flush copies, one for each band and the two ends of the block
    reg       flush_west;
    reg       flush_east;
    reg [3:0] flush_lane;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_west <= 1'b0;
            flush_east <= 1'b0;
            flush_lane <= 4'd0;
        end else begin
            flush_west <= flush;
            flush_east <= flush;
            flush_lane <= {4{flush}};
        end
    end

    // Offset input
    wire [3:0] lane_ready;
    wire       shift_valid;
    wire [4:0] shift_base;
    wire       offset_idle;

    offset_input u_offset_input (
        .clk          (clk),
        .rst_n        (rst_n),
        .flush        (flush_west),
        .offset_drain (offset_drain),
        .offset_data  (offset_data),
        .offset_valid (offset_valid),
        .offset_ready (offset_ready),
        .lane_ready   (lane_ready),
        .shift_valid  (shift_valid),
        .shift_base   (shift_base),
        .idle         (offset_idle)
    );

    // Lanes
    wire [3:0]   group_push;
    wire [31:0]  group_byte_write;
    wire [255:0] group_data;
    wire [3:0]   group_space;
    wire [3:0]   editor_idle;
    wire [3:0]   fifo_idle;
    wire [3:0]   expander_idle;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire        edited_valid;
            wire        edited_ready;
            wire [11:0] edited_start;
            wire [7:0]  edited_region;
            wire        edited_first;
            wire        edited_last;

            run_editor u_run_editor (
                .clk         (clk),
                .rst_n       (rst_n),
                .flush       (flush_west),
                .scan_en     (scan_en),
                .in_valid    (run_valid[lane]),
                .in_ready    (run_ready[lane]),
                .in_start    (run_start[12 * lane +: 12]),
                .in_region   (run_region[8 * lane +: 8]),
                .in_first    (run_first[lane]),
                .in_last     (run_last[lane]),
                .remap_table (remap_table),
                .out_valid   (edited_valid),
                .out_ready   (edited_ready),
                .out_start   (edited_start),
                .out_region  (edited_region),
                .out_first   (edited_first),
                .out_last    (edited_last),
                .idle        (editor_idle[lane])
            );

            wire [(EDGES+2)*8-1:0]  view_region;
            wire [(EDGES+2)*12-1:0] view_start;
            wire [EDGES+1:0]        view_head;
            wire [EDGES+1:0]        view_member;
            wire [EDGES+1:0]        view_known;
            wire                    next_ready;
            wire [3:0]              pop_count;
            wire                    row_start;
            wire                    row_end;

            run_fifo #(
                .EDGES_PER_CYCLE (EDGES)
            ) u_run_fifo (
                .clk         (clk),
                .rst_n       (rst_n),
                .flush       (flush_lane[lane]),
                .scan_en     (scan_en),
                .in_valid    (edited_valid),
                .in_ready    (edited_ready),
                .in_start    (edited_start),
                .in_region   (edited_region),
                .in_first    (edited_first),
                .in_last     (edited_last),
                .view_region (view_region),
                .view_start  (view_start),
                .view_head   (view_head),
                .view_member (view_member),
                .view_known  (view_known),
                .next_ready  (next_ready),
                .shift_valid (shift_valid),
                .shift_base  (shift_base),
                .pop_count   (pop_count),
                .row_start   (row_start),
                .row_end     (row_end),
                .idle        (fifo_idle[lane])
            );

            expander #(
                .EDGES_PER_CYCLE (EDGES)
            ) u_expander (
                .clk              (clk),
                .rst_n            (rst_n),
                .flush            (flush_lane[lane]),
                .scan_en          (scan_en),
                .shift_valid      (shift_valid),
                .shift_base       (shift_base),
                .lane_ready       (lane_ready[lane]),
                .window           (windows[24 * lane +: 24]),
                .view_region      (view_region),
                .view_start       (view_start),
                .view_head        (view_head),
                .view_member      (view_member),
                .view_known       (view_known),
                .next_ready       (next_ready),
                .pop_count        (pop_count),
                .row_start        (row_start),
                .row_end          (row_end),
                .group_space      (group_space[lane]),
                .group_byte_write (group_byte_write[8 * lane +: 8]),
                .group_data       (group_data[64 * lane +: 64]),
                .group_push       (group_push[lane]),
`ifdef STALL_COUNTERS
                .stall_event      (stall_event[lane]),
`endif
                .idle             (expander_idle[lane])
            );
        end
    endgenerate

    // Output
    wire output_idle;

    output_stage u_output_stage (
        .clk              (clk),
        .rst_n            (rst_n),
        .flush            (flush_east),
        .lane_flush       (flush_lane),
        .scan_en          (scan_en),
        .group_push       (group_push),
        .group_byte_write (group_byte_write),
        .group_data       (group_data),
        .group_space      (group_space),
        .pix_data         (pix_data),
        .pix_valid        (pix_valid),
        .pix_last         (pix_last),
        .pix_ready        (pix_ready),
        .row_done         (row_done),
        .flushing         (flushing),
        .idle             (output_idle)
    );

    // Status
    reg idle_all;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_all <= 1'b1;
        end else begin
            idle_all <= (&editor_idle) && (&fifo_idle) && (&expander_idle) && offset_idle && output_idle;
        end
    end

    assign idle = idle_all;

endmodule
