// Run editor of one lane: region remap, one run a cycle.
// Runs from the lane's decoder land in a two-entry buffer, so that in_ready
// comes from a flop, and the head run is remapped into the output register.
// The lowest-numbered valid table entry whose match equals the region wins.
module run_editor (
    input              clk,
    input              rst_n,
    input              flush,
    input              scan_en,
    input              in_valid,
    output reg         in_ready,
    input      [11:0]  in_start,
    input      [7:0]   in_region,
    input              in_first,
    input              in_last,
    input      [543:0] remap_table,
    output reg         out_valid,
    input              out_ready,
    output     [11:0]  out_start,
    output     [7:0]   out_region,
    output             out_first,
    output             out_last,
    output reg         idle
);

    // Input buffer
    reg        write_slot;
    reg        read_slot;
    reg [1:0]  held;
    wire [21:0] slot_data [0:1];

    wire take = in_valid && in_ready;
    wire move = (held != 2'd0) && (!out_valid || out_ready);

    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
            localparam POSITION = slot;
            wire slot_clk;
            reg [21:0] data;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (take && (write_slot == POSITION[0])),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                data <= {in_last, in_first, in_region, in_start};
            end

            assign slot_data[slot] = data;
        end
    endgenerate

    wire [21:0] head = slot_data[read_slot];
    wire [11:0] head_start = head[11:0];
    wire [7:0] head_region = head[19:12];
    wire head_first = head[20];
    wire head_last = head[21];

    wire [1:0] held_next = held + {1'b0, take} - {1'b0, move};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            held <= 2'd0;
            in_ready <= 1'b0;
        end else if (flush) begin
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            held <= 2'd0;
            in_ready <= 1'b0;
        end else begin
            write_slot <= write_slot ^ take;
            read_slot <= read_slot ^ move;
            held <= held_next;
            in_ready <= (held_next != 2'd2);
        end
    end

    // Remap table search
    reg        hit;
    reg [7:0]  replacement;
    integer    entry;

    always @* begin
        hit = 1'b0;
        replacement = 8'd0;
        for (entry = 31; entry >= 0; entry = entry - 1) begin
            if (remap_table[17 * entry + 16] && (remap_table[17 * entry +: 8] == head_region)) begin
                hit = 1'b1;
                replacement = remap_table[17 * entry + 8 +: 8];
            end
        end
    end

    // Output register
    wire output_clk;
    reg [21:0] edited;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        edited <= {head_last, head_first, hit ? replacement : head_region, head_start};
    end

    assign out_start = edited[11:0];
    assign out_region = edited[19:12];
    assign out_first = edited[20];
    assign out_last = edited[21];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            idle <= 1'b1;
        end else if (flush) begin
            out_valid <= 1'b0;
            idle <= 1'b1;
        end else begin
            out_valid <= move || (out_valid && !out_ready);
            idle <= (held_next == 2'd0) && !(move || (out_valid && !out_ready));
        end
    end

endmodule
