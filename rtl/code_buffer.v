// Code buffer of one lane: a dual-clock FIFO of 256 code words on one two-port SRAM. Words are
// written on the fabric clock and read on the core clock, and the two pointers cross in Gray code.
// The read side keeps a head register, a capture register at the macro pins and a two-word queue
// topped up ahead of the decoder, so that the decoder can take one word every core cycle. The
// pointer returned to the write side counts words captured, not words issued.
module code_buffer (
    input         fabric_clk,
    input         fabric_rst_n,
    input         write_valid,
    input  [31:0] write_data,
    output        write_ready,
    input         clk,
    input         rst_n,
    input         flush,
    input         scan_en,
    output        code_valid,
    output [31:0] code_data,
    input         code_pop
);

    localparam [2:0] READ_CREDITS = 3'd4;

    // Write side
    reg  [8:0]  write_pointer;
    reg  [8:0]  write_gray;
    reg         sram_write_enable;
    reg  [7:0]  sram_write_address;
    reg  [31:0] sram_write_data;
    reg  [8:0]  read_pointer_seen;
    wire [8:0]  read_gray_synced;
    reg  [8:0]  read_binary;

    always @(*) begin : read_pointer_binary
        integer i;

        read_binary[8] = read_gray_synced[8];
        for (i = 7; i >= 0; i = i - 1) begin
            read_binary[i] = read_binary[i + 1] ^ read_gray_synced[i];
        end
    end

    wire       write_full = (write_pointer[8] != read_pointer_seen[8]) & (write_pointer[7:0] == read_pointer_seen[7:0]);
    wire       write_take = write_valid & !write_full;

    assign write_ready = !write_full;

    always @(posedge fabric_clk or negedge fabric_rst_n) begin
        if (!fabric_rst_n) begin
            write_pointer <= 9'd0;
            write_gray <= 9'd0;
            sram_write_enable <= 1'b0;
            read_pointer_seen <= 9'd0;
        end else begin
            sram_write_enable <= write_take;
            write_pointer <= write_pointer + {8'd0, write_take};
            // The pointer is published one cycle after the write is registered, at the edge where
            // the macro takes the word.
            write_gray <= write_pointer ^ {1'b0, write_pointer[8:1]};
            read_pointer_seen <= read_binary;
        end
    end

    always @(posedge fabric_clk) begin
        if (write_take) begin
            sram_write_address <= write_pointer[7:0];
            sram_write_data <= write_data;
        end
    end

    // Pointer crossings
    wire [8:0] read_gray;
    wire [8:0] write_gray_synced;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : g_sync
            sync_cell u_read_sync (
                .clk   (fabric_clk),
                .rst_n (fabric_rst_n),
                .d     (read_gray[bit_index]),
                .q     (read_gray_synced[bit_index])
            );

            sync_cell u_write_sync (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (write_gray[bit_index]),
                .q     (write_gray_synced[bit_index])
            );
        end
    endgenerate

    // Read side
    reg [8:0]  write_binary;
    reg [8:0]  write_pointer_seen;
    reg [8:0]  read_pointer;
    reg [8:0]  captured_pointer;
    reg [8:0]  captured_gray;
    reg [2:0]  credits;
    reg        sram_read_enable;
    reg [7:0]  sram_read_address;
    reg        read_out;
    reg        capture_valid;
    reg [31:0] queue_data [0:1];
    reg [1:0]  queue_count;
    reg [31:0] head_data;
    reg        head_valid;
    wire [31:0] sram_read_data;
    wire [31:0] capture_data;

    always @(*) begin : write_pointer_binary
        integer i;

        write_binary[8] = write_gray_synced[8];
        for (i = 7; i >= 0; i = i - 1) begin
            write_binary[i] = write_binary[i + 1] ^ write_gray_synced[i];
        end
    end

    assign read_gray = captured_gray;

    // A popped word frees its credit in the same cycle, so that a steady pop rate is kept with
    // four words of storage (head, capture register and two queue entries).
    wire code_take = head_valid & code_pop;
    wire read_issue = (write_pointer_seen != read_pointer) & ((credits != 3'd0) | code_take);
    wire head_load = !head_valid | code_take;
    wire queue_empty = queue_count == 2'd0;
    wire head_from_queue = head_load & !queue_empty;
    wire head_from_capture = head_load & queue_empty & capture_valid;
    wire queue_room = (queue_count != 2'd2) | head_from_queue;
    wire capture_to_queue = capture_valid & !head_from_capture & queue_room;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_seen <= 9'd0;
            read_pointer <= 9'd0;
            captured_pointer <= 9'd0;
            captured_gray <= 9'd0;
            credits <= READ_CREDITS;
            sram_read_enable <= 1'b0;
            read_out <= 1'b0;
            capture_valid <= 1'b0;
            queue_count <= 2'd0;
            head_valid <= 1'b0;
        end else if (flush) begin
            write_pointer_seen <= 9'd0;
            read_pointer <= 9'd0;
            captured_pointer <= 9'd0;
            captured_gray <= 9'd0;
            credits <= READ_CREDITS;
            sram_read_enable <= 1'b0;
            read_out <= 1'b0;
            capture_valid <= 1'b0;
            queue_count <= 2'd0;
            head_valid <= 1'b0;
        end else begin
            write_pointer_seen <= write_binary;
            sram_read_enable <= read_issue;
            read_pointer <= read_pointer + {8'd0, read_issue};
            credits <= credits - {2'd0, read_issue} + {2'd0, code_take};
            read_out <= sram_read_enable;
            capture_valid <= read_out | (capture_valid & !head_from_capture & !capture_to_queue);
            captured_pointer <= captured_pointer + {8'd0, read_out};
            captured_gray <= captured_pointer ^ {1'b0, captured_pointer[8:1]};
            queue_count <= queue_count - {1'b0, head_from_queue} + {1'b0, capture_to_queue};
            head_valid <= !head_load | !queue_empty | capture_valid;
        end
    end

    always @(posedge clk) begin
        if (read_issue) begin
            sram_read_address <= read_pointer[7:0];
        end
        if (head_from_queue) begin
            head_data <= queue_data[0];
        end else if (head_from_capture) begin
            head_data <= capture_data;
        end
        if (head_from_queue) begin
            queue_data[0] <= (queue_count == 2'd2) ? queue_data[1] : capture_data;
        end else if (capture_to_queue & queue_empty) begin
            queue_data[0] <= capture_data;
        end
        if (capture_to_queue & ((queue_count == 2'd2) | ((queue_count == 2'd1) & !head_from_queue))) begin
            queue_data[1] <= capture_data;
        end
    end

    // Code memory. Read data goes straight from the macro pins into the capture register.
    wire capture_clock;

    sram_2p_256x32 u_memory (
        .write_clk     (fabric_clk),
        .write_enable  (sram_write_enable),
        .write_address (sram_write_address),
        .write_data    (sram_write_data),
        .read_clk      (clk),
        .read_enable   (sram_read_enable),
        .read_address  (sram_read_address),
        .read_data     (sram_read_data)
    );

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_out),
        .test_enable (scan_en),
        .gated_clk   (capture_clock)
    );

    reg [31:0] capture_register;

    always @(posedge capture_clock) begin
        capture_register <= sram_read_data;
    end

    assign capture_data = capture_register;
    assign code_valid = head_valid;
    assign code_data = head_data;

endmodule
