// Stream steering: takes the 64-bit code stream, sorts each beat's two words into the code buffer
// of the lane that its tag names, and drops what must not reach a decoder. Beats are captured at
// the edge, queued in a two-entry skid and handed out in stream order, one a cycle, to one held
// beat per lane. Words are checked as a beat is handed out: FILL words are dropped, every word is
// discarded until the lanes align on a swath start, and words past a row's 255th are discarded.
module stream_steering (
    input          clk,
    input          rst_n,
    input          counter_rst_n,
    input          scan_en,
    input  [63:0]  s_axis_tdata,
    input  [1:0]   s_axis_tdest,
    input          s_axis_tvalid,
    output         s_axis_tready,
    input          core_ready,
    output [3:0]   write_valid,
    output [127:0] write_data,
    input  [3:0]   write_ready,
    input          clear_align_discards,
    input          clear_overlong_discards,
    output         aligning,
    output [15:0]  align_discards,
    output [15:0]  overlong_discards
);

    localparam [3:0] KIND_FILL = 4'd0;
    localparam [3:0] KIND_END = 4'd3;

    // Edge registers. Data is only clocked in while tready is high.
    reg        ready;
    reg        edge_valid;
    reg        edge_ready;
    reg [63:0] edge_data;
    reg [1:0]  edge_dest;
    wire       edge_clock;

    clock_gate u_edge_gate (
        .clk         (clk),
        .enable      (ready),
        .test_enable (scan_en),
        .gated_clk   (edge_clock)
    );

    always @(posedge edge_clock) begin
        edge_data <= s_axis_tdata;
        edge_dest <= s_axis_tdest;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_valid <= 1'b0;
            edge_ready <= 1'b0;
        end else begin
            edge_valid <= s_axis_tvalid;
            edge_ready <= ready;
        end
    end

    // Skid
    reg  [63:0] skid_data [0:1];
    reg  [1:0]  skid_dest [0:1];
    reg  [1:0]  skid_count;
    wire        edge_beat = edge_valid & edge_ready;
    wire        skid_empty = skid_count == 2'd0;
    wire [63:0] beat_data = skid_empty ? edge_data : skid_data[0];
    wire [1:0]  beat_dest = skid_empty ? edge_dest : skid_dest[0];
    wire        beat_valid = !skid_empty | edge_beat;

    // Word checks
    wire [3:0]  low_kind = beat_data[31:28];
    wire [3:0]  high_kind = beat_data[63:60];
    wire [7:0]  low_swath = beat_data[15:8];
    wire [7:0]  high_swath = beat_data[47:40];
    wire        low_fill = low_kind == KIND_FILL;
    wire        high_fill = high_kind == KIND_FILL;
    wire        low_end = low_kind == KIND_END;
    wire        high_end = high_kind == KIND_END;
    wire        low_mark = low_end & beat_data[16];
    wire        high_mark = high_end & beat_data[48];

    reg [3:0] mark_seen;
    reg [7:0] mark_swath [0:3];
    reg [7:0] row_words [0:3];
    reg       align_state;

    // Alignment completes at a marked END when every other lane's latest marked END has its swath
    reg low_agree;
    reg high_agree;

    always @(*) begin : alignment_check
        integer lane;

        low_agree = 1'b1;
        high_agree = 1'b1;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (beat_dest != lane[1:0]) begin
                low_agree = low_agree & mark_seen[lane] & (mark_swath[lane] == low_swath);
                high_agree = high_agree & mark_seen[lane] & (mark_swath[lane] == high_swath);
            end
        end
    end

    wire low_aligns = align_state & low_mark & low_agree;
    wire high_aligning = align_state & !low_aligns;
    wire high_aligns = high_aligning & high_mark & high_agree;

    // Row word limit, counted per lane from the row's first word
    wire [7:0] lane_words = row_words[beat_dest];
    wire [7:0] low_count = low_aligns ? 8'd0 : lane_words;
    wire       low_over = !align_state & !low_fill & !low_end & (low_count == 8'd255);
    wire [7:0] high_count = (low_fill | low_over | align_state) ? low_count : (low_end ? 8'd0 : low_count + 8'd1);
    wire       high_over = !high_aligning & !high_fill & !high_end & (high_count == 8'd255);
    wire [7:0] next_count = (high_fill | high_over | high_aligning) ? high_count : (high_end ? 8'd0 : high_count + 8'd1);

    wire keep_low = !align_state & !low_fill & !low_over;
    wire keep_high = !high_aligning & !high_fill & !high_over;
    wire [1:0] align_count = {1'b0, align_state & !low_fill} + {1'b0, high_aligning & !high_fill};
    wire [1:0] over_count = {1'b0, low_over} + {1'b0, high_over};

    // Held beats, one per lane, each written as up to two words on consecutive cycles
    reg [63:0] held_data [0:3];
    reg [3:0]  held_low;
    reg [3:0]  held_high;
    reg [3:0]  lane_accept;

    always @(*) begin : lane_space
        integer lane;

        for (lane = 0; lane < 4; lane = lane + 1) begin
            lane_accept[lane] = !(held_low[lane] | held_high[lane]) | (held_low[lane] ^ held_high[lane]) & write_ready[lane];
        end
    end

    wire pass = beat_valid & (lane_accept[beat_dest] | !(keep_low | keep_high));
    wire edge_direct = skid_empty & pass;
    wire skid_push = edge_beat & !edge_direct;
    wire skid_pop = pass & !skid_empty;
    wire [2:0] load = {2'b00, edge_beat} + {1'b0, skid_count} + {2'b00, ready} - {2'b00, pass};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_count <= 2'd0;
            ready <= 1'b0;
        end else begin
            skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
            ready <= core_ready & (load <= 3'd1);
        end
    end

    always @(posedge clk) begin
        if (skid_pop) begin
            skid_data[0] <= skid_data[1];
            skid_dest[0] <= skid_dest[1];
        end
        if (skid_push) begin
            if ((skid_count == 2'd0) | ((skid_count == 2'd1) & skid_pop)) begin
                skid_data[0] <= edge_data;
                skid_dest[0] <= edge_dest;
            end else begin
                skid_data[1] <= edge_data;
                skid_dest[1] <= edge_dest;
            end
        end
    end

    // Lane state
    always @(posedge clk or negedge rst_n) begin : lane_state
        integer lane;

        if (!rst_n) begin
            align_state <= 1'b1;
            mark_seen <= 4'd0;
            held_low <= 4'd0;
            held_high <= 4'd0;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                row_words[lane] <= 8'd0;
                mark_swath[lane] <= 8'd0;
            end
        end else begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (held_low[lane]) begin
                    held_low[lane] <= !write_ready[lane];
                end else if (held_high[lane]) begin
                    held_high[lane] <= !write_ready[lane];
                end
            end
            if (pass & (keep_low | keep_high)) begin
                held_low[beat_dest] <= keep_low;
                held_high[beat_dest] <= keep_high;
            end
            if (pass) begin
                if (low_aligns | high_aligns) begin
                    align_state <= 1'b0;
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        row_words[lane] <= 8'd0;
                    end
                end
                if (!high_aligns) begin
                    row_words[beat_dest] <= next_count;
                end
                if (align_state & high_mark) begin
                    mark_seen[beat_dest] <= 1'b1;
                    mark_swath[beat_dest] <= high_swath;
                end else if (align_state & low_mark) begin
                    mark_seen[beat_dest] <= 1'b1;
                    mark_swath[beat_dest] <= low_swath;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (pass & (keep_low | keep_high)) begin
            held_data[beat_dest] <= beat_data;
        end
    end

    // Discard counters, which only a fabric reset clears
    reg [15:0] align_total;
    reg [15:0] over_total;
    wire [16:0] align_sum = {1'b0, align_total} + {15'd0, pass ? align_count : 2'd0};
    wire [16:0] over_sum = {1'b0, over_total} + {15'd0, pass ? over_count : 2'd0};

    always @(posedge clk or negedge counter_rst_n) begin
        if (!counter_rst_n) begin
            align_total <= 16'd0;
            over_total <= 16'd0;
        end else begin
            if (clear_align_discards) begin
                align_total <= 16'd0;
            end else begin
                align_total <= align_sum[16] ? 16'hFFFF : align_sum[15:0];
            end
            if (clear_overlong_discards) begin
                over_total <= 16'd0;
            end else begin
                over_total <= over_sum[16] ? 16'hFFFF : over_sum[15:0];
            end
        end
    end

    // Outputs
    genvar out_lane;
    generate
        for (out_lane = 0; out_lane < 4; out_lane = out_lane + 1) begin : g_out
            assign write_valid[out_lane] = held_low[out_lane] | held_high[out_lane];
            assign write_data[32 * out_lane +: 32] = held_low[out_lane] ? held_data[out_lane][31:0] : held_data[out_lane][63:32];
        end
    endgenerate

    assign s_axis_tready = ready;
    assign aligning = align_state;
    assign align_discards = align_total;
    assign overlong_discards = over_total;

endmodule
