// Output stage: a group queue in each lane, and the 256-bit output register
// with one skid entry. The central control counts each lane's queued groups
// from registered push flags, and issues a registered pop one cycle before the
// data reaches the output or skid register. pix_ready enters without a
// register and gates those registers in all four lanes in the same cycle.
// On a flush the row in flight is finished with region-0 beats.
module output_stage #(
    parameter QUEUE_DEPTH = 2
) (
    input              clk,
    input              rst_n,
    input              flush,
    input      [3:0]   lane_flush,
    input              scan_en,
    input      [3:0]   group_push,
    input      [31:0]  group_byte_write,
    input      [255:0] group_data,
    output     [3:0]   group_space,
    output     [255:0] pix_data,
    output reg         pix_valid,
    output reg         pix_last,
    input              pix_ready,
    output reg         row_done,
    output reg         flushing,
    output reg         idle
);

    // Central control
    reg        skid_valid;
    reg        pop;
    reg        filling;
    reg [7:0]  beat;
    reg [2:0]  credit [0:3];
    wire [3:0] pushed;
    wire [3:0] lane_empty;

    wire fill_mode = flush || filling;
    wire output_free = !pix_valid || pix_ready;
    wire in_flight = (beat != 8'd0);

    reg load_output;
    reg load_skid;
    reg valid_next;
    reg skid_next;

    always @* begin
        if (fill_mode) begin
            load_output = output_free && in_flight;
            load_skid = 1'b0;
            skid_next = 1'b0;
        end else begin
            load_output = output_free && (skid_valid || pop);
            load_skid = pop && (skid_valid ? output_free : !output_free);
            skid_next = skid_valid ? (!output_free || pop) : (pop && !output_free);
        end
        valid_next = load_output || (pix_valid && !pix_ready);
    end

    wire [7:0] beat_next = beat + {7'd0, load_output};

    reg [3:0] available;
    integer   lane;
    integer   counter;

    always @* begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            available[lane] = (credit[lane] != 3'd0) || pushed[lane];
        end
    end

    wire pop_next = !fill_mode && (&available) && !(valid_next && skid_next);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_valid <= 1'b0;
            pix_last <= 1'b0;
            skid_valid <= 1'b0;
            pop <= 1'b0;
            filling <= 1'b0;
            beat <= 8'd0;
            credit[0] <= 3'd0;
            credit[1] <= 3'd0;
            credit[2] <= 3'd0;
            credit[3] <= 3'd0;
            row_done <= 1'b0;
            flushing <= 1'b0;
            idle <= 1'b1;
        end else begin
            pix_valid <= valid_next;
            if (load_output) begin
                pix_last <= (beat == 8'd255);
            end
            skid_valid <= skid_next;
            pop <= pop_next;
            filling <= fill_mode && (beat_next != 8'd0 || valid_next);
            beat <= beat_next;
            for (counter = 0; counter < 4; counter = counter + 1) begin
                if (flush) begin
                    credit[counter] <= 3'd0;
                end else begin
                    credit[counter] <= credit[counter] + {2'd0, pushed[counter]} - {2'd0, pop_next};
                end
            end
            row_done <= pix_valid && pix_ready && pix_last;
            flushing <= flush || (fill_mode && (beat_next != 8'd0 || valid_next));
            idle <= !valid_next && !skid_next && !pop_next && (&lane_empty) && !in_flight;
        end
    end

    // Lane queues, output and skid registers
    localparam SLOT_BITS = (QUEUE_DEPTH > 2) ? 2 : 1;
    localparam integer LAST = QUEUE_DEPTH - 1;
    localparam [SLOT_BITS-1:0] LAST_SLOT = LAST[SLOT_BITS-1:0];
    localparam [2:0] FULL = QUEUE_DEPTH[2:0];

    genvar lane_index;
    genvar slot;
    genvar column;
    generate
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : g_lane
            reg [SLOT_BITS-1:0] write_slot;
            reg [SLOT_BITS-1:0] read_slot;
            reg [2:0] count;
            reg       push_flag;
            wire [63:0] slot_data [0:QUEUE_DEPTH-1];
            wire [7:0] byte_write = group_byte_write[8 * lane_index +: 8];
            wire lane_push = group_push[lane_index];

            for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : g_slot
                localparam [SLOT_BITS-1:0] POSITION = slot;
                for (column = 0; column < 8; column = column + 1) begin : g_byte
                    wire byte_clk;
                    reg [7:0] data;

                    clock_gate u_gate (
                        .clk         (clk),
                        .enable      (byte_write[column] && (write_slot == POSITION)),
                        .test_enable (scan_en),
                        .gated_clk   (byte_clk)
                    );

                    always @(posedge byte_clk) begin
                        data <= group_data[64 * lane_index + 8 * column +: 8];
                    end

                    assign slot_data[slot][8 * column +: 8] = data;
                end
            end

            wire [63:0] head = slot_data[read_slot];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    write_slot <= {SLOT_BITS{1'b0}};
                    read_slot <= {SLOT_BITS{1'b0}};
                    count <= 3'd0;
                    push_flag <= 1'b0;
                end else if (lane_flush[lane_index]) begin
                    write_slot <= {SLOT_BITS{1'b0}};
                    read_slot <= {SLOT_BITS{1'b0}};
                    count <= 3'd0;
                    push_flag <= 1'b0;
                end else begin
                    if (lane_push) begin
                        write_slot <= (write_slot == LAST_SLOT) ? {SLOT_BITS{1'b0}} : write_slot + 1'b1;
                    end
                    if (pop) begin
                        read_slot <= (read_slot == LAST_SLOT) ? {SLOT_BITS{1'b0}} : read_slot + 1'b1;
                    end
                    count <= count + {2'd0, lane_push} - {2'd0, pop};
                    push_flag <= lane_push;
                end
            end

            assign group_space[lane_index] = (count != FULL) || pop;
            assign pushed[lane_index] = push_flag;
            assign lane_empty[lane_index] = (count == 3'd0);

            // Output and skid registers
            wire output_clk;
            wire skid_clk;
            reg [63:0] output_data;
            reg [63:0] skid_data;

            clock_gate u_output_gate (
                .clk         (clk),
                .enable      (load_output),
                .test_enable (scan_en),
                .gated_clk   (output_clk)
            );

            clock_gate u_skid_gate (
                .clk         (clk),
                .enable      (load_skid),
                .test_enable (scan_en),
                .gated_clk   (skid_clk)
            );

            always @(posedge output_clk) begin
                if (fill_mode) begin
                    output_data <= 64'd0;
                end else if (skid_valid) begin
                    output_data <= skid_data;
                end else begin
                    output_data <= head;
                end
            end

            always @(posedge skid_clk) begin
                skid_data <= head;
            end

            assign pix_data[64 * lane_index +: 64] = output_data;
        end
    endgenerate

endmodule
