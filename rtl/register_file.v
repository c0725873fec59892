// Core registers and the core end of the register handshake. When a request toggle arrives, the
// address, write flag and write data that the AHB slave holds are copied in, and the access is
// carried out in the next cycle. Read data is held here for the fabric side, which takes it when
// the acknowledge toggle arrives there.
module register_file (
    input          clk,
    input          rst_n,
    input          handshake_rst_n,
    input          scan_en,
    input          request_toggle,
    input  [9:0]   request_address,
    input          request_write,
    input  [31:0]  request_data,
    output         acknowledge_toggle,
    output [31:0]  response_data,
    input  [3:0]   error_event,
`ifdef STALL_COUNTERS
    input  [3:0]   stall_event,
`endif
    input          row_done,
    input          idle,
    output         offset_drain,
    output [543:0] remap_table,
    output [95:0]  windows
);

    // Request crossing. The held request is copied into core flops on the cycle the toggle is
    // seen, and the access is carried out from the copy in the next cycle.
    wire request_synced;
    reg  request_seen;
    reg  access;
    reg  acknowledge;

    sync_cell u_request_sync (
        .clk   (clk),
        .rst_n (handshake_rst_n),
        .d     (request_toggle),
        .q     (request_synced)
    );

    wire request_new = request_synced != request_seen;

    always @(posedge clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            request_seen <= 1'b0;
            access <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            request_seen <= request_synced;
            access <= request_new;
            if (access) begin
                acknowledge <= request_seen;
            end
        end
    end

    wire       copy_clock;
    reg  [9:0] access_address;
    reg        access_write;
    // Bits 30:28 of a write are reserved in every core register
    /* verilator lint_off UNUSEDSIGNAL */
    reg [31:0] access_data;
    /* verilator lint_on UNUSEDSIGNAL */

    clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (request_new),
        .test_enable (scan_en),
        .gated_clk   (copy_clock)
    );

    always @(posedge copy_clock) begin
        access_address <= request_address;
        access_write <= request_write;
        access_data <= request_data;
    end

    wire write = access & access_write;

    // Address decode
    wire       control_hit = access_address == 10'h000;
    wire       status_hit = access_address == 10'h001;
    wire       window_hit = access_address[9:2] == 8'h01;
    wire       count_hit = access_address[9:2] == 8'h02;
    wire       row_count_hit = access_address == 10'h00C;
    wire       remap_hit = access_address[9:5] == 5'b00010;
`ifdef STALL_COUNTERS
    wire       stall_hit = access_address[9:2] == 8'h04;
`endif
    wire [1:0] lane = access_address[1:0];
    wire [4:0] entry = access_address[4:0];

    // Control and status
    reg        drain;
    reg [3:0]  lane_error;
    reg [15:0] error_count [0:3];
    reg [15:0] row_count;

    always @(posedge clk or negedge rst_n) begin : status_counters
        integer index;

        if (!rst_n) begin
            drain <= 1'b0;
            lane_error <= 4'd0;
            row_count <= 16'd0;
            for (index = 0; index < 4; index = index + 1) begin
                error_count[index] <= 16'd0;
            end
        end else begin
            if (write & control_hit) begin
                drain <= access_data[0];
            end

            // A lane error that arrives with a write of 1 stays set
            if (write & status_hit) begin
                lane_error <= (lane_error & ~access_data[3:0]) | error_event;
            end else begin
                lane_error <= lane_error | error_event;
            end

            for (index = 0; index < 4; index = index + 1) begin
                if (write & count_hit & (lane == index[1:0])) begin
                    error_count[index] <= 16'd0;
                end else if (error_event[index] & (error_count[index] != 16'hFFFF)) begin
                    error_count[index] <= error_count[index] + 16'd1;
                end
            end

            if (write & row_count_hit) begin
                row_count <= 16'd0;
            end else if (row_done) begin
                row_count <= row_count + 16'd1;
            end
        end
    end

`ifdef STALL_COUNTERS
    // Stall counters, cleared by a write as the error counters are
    reg [15:0] stall_count [0:3];

    always @(posedge clk or negedge rst_n) begin : stall_counters
        integer index;

        if (!rst_n) begin
            for (index = 0; index < 4; index = index + 1) begin
                stall_count[index] <= 16'd0;
            end
        end else begin
            for (index = 0; index < 4; index = index + 1) begin
                if (write & stall_hit & (lane == index[1:0])) begin
                    stall_count[index] <= 16'd0;
                end else if (stall_event[index] & (stall_count[index] != 16'hFFFF)) begin
                    stall_count[index] <= stall_count[index] + 16'd1;
                end
            end
        end
    end
`endif

    // Windows and remap entries load on gated clocks, one gate for each register. The gates also
    // open while reset is held, so that these flops see a clock edge in reset even in a simulator
    // that starts with the reset already low and so never sees it fall.
    wire [23:0] window_value [0:3];
    wire [16:0] remap_value [0:31];

    genvar item;
    generate
        for (item = 0; item < 4; item = item + 1) begin : g_window
            wire       window_clock;
            reg [23:0] window;

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((write & window_hit & (lane == item)) | !rst_n),
                .test_enable (scan_en),
                .gated_clk   (window_clock)
            );

            always @(posedge window_clock or negedge rst_n) begin
                if (!rst_n) begin
                    window <= {12'd2064, 12'd0};
                end else begin
                    window <= {access_data[27:16], access_data[11:0]};
                end
            end

            assign window_value[item] = window;
            assign windows[24 * item +: 24] = window;
        end

        for (item = 0; item < 32; item = item + 1) begin : g_remap
            wire       remap_clock;
            reg [16:0] remap;

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((write & remap_hit & (entry == item)) | !rst_n),
                .test_enable (scan_en),
                .gated_clk   (remap_clock)
            );

            always @(posedge remap_clock or negedge rst_n) begin
                if (!rst_n) begin
                    remap <= 17'd0;
                end else begin
                    remap <= {access_data[31], access_data[15:0]};
                end
            end

            assign remap_value[item] = remap;
            assign remap_table[17 * item +: 17] = remap;
        end
    endgenerate

    // Read data, held until the next access
    reg [31:0] read_data;
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (control_hit) begin
            read_value[0] = drain;
        end
        if (status_hit) begin
            read_value[4:0] = {idle, lane_error};
        end
        if (window_hit) begin
            read_value[27:16] = window_value[lane][23:12];
            read_value[11:0] = window_value[lane][11:0];
        end
        if (count_hit) begin
            read_value[15:0] = error_count[lane];
        end
        if (row_count_hit) begin
            read_value[15:0] = row_count;
        end
`ifdef STALL_COUNTERS
        if (stall_hit) begin
            read_value[15:0] = stall_count[lane];
        end
`endif
        if (remap_hit) begin
            read_value[31] = remap_value[entry][16];
            read_value[15:0] = remap_value[entry][15:0];
        end
    end

    always @(posedge clk) begin
        if (access & !access_write) begin
            read_data <= read_value;
        end
    end

    assign acknowledge_toggle = acknowledge;
    assign response_data = read_data;
    assign offset_drain = drain;

endmodule
