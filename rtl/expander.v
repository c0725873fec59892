// Expander of one lane: turns the active row's runs into 8 region IDs a cycle.
// Group g covers lane columns base to base + 7, where base = 8g + 8 - s. The
// head of the FIFO view is the run that covers column base - 1, and each later
// entry whose start lies at or left of a pixel's column moves that pixel one
// run on. We work in the FIFO's bank order, so a pixel's run is the entry that
// is at or left of it while the entry in the next bank is not. A pixel is
// resolved once that next entry is known, so a group with up to
// EDGES_PER_CYCLE run starts takes one cycle and a denser one takes more,
// writing its resolved pixels into the output queue as it goes.
module expander #(
    parameter EDGES_PER_CYCLE = 4
) (
    input                                clk,
    input                                rst_n,
    input                                flush,
    input                                scan_en,
    input                                shift_valid,
    input  [4:0]                         shift_base,
    output reg                           lane_ready,
    input  [23:0]                        window,
    input  [(EDGES_PER_CYCLE+2)*8-1:0]   view_region,
    input  [(EDGES_PER_CYCLE+2)*12-1:0]  view_start,
    input  [EDGES_PER_CYCLE+1:0]         view_head,
    input  [EDGES_PER_CYCLE+1:0]         view_member,
    input  [EDGES_PER_CYCLE+1:0]         view_known,
    input                                next_ready,
    output [3:0]                         pop_count,
    output                               row_start,
    output                               row_end,
    input                                group_space,
    output [7:0]                         group_byte_write,
    output [63:0]                        group_data,
    output                               group_push,
`ifdef STALL_COUNTERS
    output reg                           stall_event,
`endif
    output reg                           idle
);

    localparam EDGES = EDGES_PER_CYCLE;
    localparam BANKS = EDGES_PER_CYCLE + 2;

    reg        active;
    reg [11:0] base;
    reg [7:0]  group;
    reg [7:0]  done;
    reg        pending;
    reg [4:0]  pending_base;

    // Stripe window, taken at each row start
    wire window_clk;
    reg [11:0] window_start;
    reg [11:0] window_end;

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (row_start),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk) begin
        window_start <= window[11:0];
        window_end <= window[23:12];
    end

    // Run starts against pixel columns
    reg [7:0]  at_or_left [0:BANKS-1];
    reg [12:0] distance;
    integer    entry;
    integer    pixel;

    always @* begin
        for (entry = 0; entry < BANKS; entry = entry + 1) begin
            distance = {1'b0, view_start[12 * entry +: 12]} - {1'b0, base};
            for (pixel = 0; pixel < 8; pixel = pixel + 1) begin
                at_or_left[entry][pixel] = view_head[entry] || (view_member[entry]
                    && (distance[12] || ((distance[11:3] == 9'd0) && (distance[2:0] <= pixel[2:0]))));
            end
        end
    end

    // Covering run and resolution of each pixel. The entry after the last
    // rank is the head, which is always at or left, so no pixel wraps.
    wire [7:0] next_at_or_left [0:BANKS-1];
    wire [BANKS-1:0] next_known;

    genvar bank;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_next
            assign next_at_or_left[bank] = at_or_left[(bank + 1) % BANKS];
            assign next_known[bank] = view_known[(bank + 1) % BANKS];
        end
    endgenerate

    reg [7:0] resolved;
    reg [7:0] region [0:7];
    reg [3:0] starts;
    reg [3:0] consumed;
    integer   column;
    integer   candidate;

    always @* begin
        for (column = 0; column < 8; column = column + 1) begin
            resolved[column] = 1'b0;
            region[column] = 8'd0;
            for (candidate = 0; candidate < BANKS; candidate = candidate + 1) begin
                if (at_or_left[candidate][column] && !next_at_or_left[candidate][column]) begin
                    resolved[column] = resolved[column] || next_known[candidate];
                    region[column] = region[column] | view_region[8 * candidate +: 8];
                end
            end
        end
        starts = 4'd0;
        for (candidate = 0; candidate < BANKS; candidate = candidate + 1) begin
            if (at_or_left[candidate][7] && !view_head[candidate]) begin
                starts = starts + 4'd1;
            end
        end
        consumed = (starts > EDGES[3:0]) ? EDGES[3:0] : starts;
    end

    // Stripe window in lane columns
    wire [12:0] to_start = {1'b0, window_start} - {1'b0, base};
    wire [12:0] to_end = {1'b0, window_end} - {1'b0, base};
    reg  [7:0]  in_window;
    integer     place;

    always @* begin
        for (place = 0; place < 8; place = place + 1) begin
            in_window[place] = (to_start[12] || ((to_start[11:3] == 9'd0) && (to_start[2:0] <= place[2:0])))
                && !to_end[12] && ((to_end[11:3] != 9'd0) || (to_end[2:0] > place[2:0]));
        end
    end

    genvar lane_pixel;
    generate
        for (lane_pixel = 0; lane_pixel < 8; lane_pixel = lane_pixel + 1) begin : g_pixel
            assign group_data[8 * lane_pixel +: 8] = in_window[lane_pixel] ? region[lane_pixel] : 8'd0;
        end
    endgenerate

    // Group and row control
    wire go = active && group_space;
    wire finish_group = go && resolved[7];
    wire last_group = finish_group && (group == 8'd255);
    wire start_now = pending && next_ready && (!active || last_group);

    assign group_byte_write = {8{go}} & resolved & ~done;
    assign group_push = finish_group;
    assign pop_count = go ? consumed : 4'd0;
    assign row_start = start_now;
    assign row_end = last_group && !start_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            base <= 12'd0;
            group <= 8'd0;
            done <= 8'd0;
            pending <= 1'b0;
            pending_base <= 5'd0;
            lane_ready <= 1'b0;
            idle <= 1'b1;
        end else if (flush) begin
            active <= 1'b0;
            done <= 8'd0;
            pending <= 1'b0;
            lane_ready <= 1'b0;
            idle <= 1'b1;
        end else begin
            if (start_now) begin
                active <= 1'b1;
                base <= {7'd0, pending_base};
                group <= 8'd0;
                done <= 8'd0;
            end else if (last_group) begin
                active <= 1'b0;
                done <= 8'd0;
            end else if (finish_group) begin
                base <= base + 12'd8;
                group <= group + 8'd1;
                done <= 8'd0;
            end else begin
                done <= done | group_byte_write;
            end

            if (shift_valid) begin
                pending <= 1'b1;
                pending_base <= shift_base;
            end else if (start_now) begin
                pending <= 1'b0;
            end

            lane_ready <= next_ready && !pending && !shift_valid;
            idle <= !(start_now || (active && !last_group)) && !(shift_valid || (pending && !start_now));
        end
    end

`ifdef STALL_COUNTERS
    // Stall cycles. With more run starts in view than it resolves, the group
    // cannot finish in this cycle. The flag is registered in the lane's own
    // band before it crosses to the register file.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall_event <= 1'b0;
        end else begin
            stall_event <= go && (starts > EDGES[3:0]);
        end
    end
`endif

endmodule
