// AHB-Lite slave on the fabric clock. Fabric registers answer at once; a core register access is
// held here and passed to the register file by a request toggle, and its data phase waits until
// the acknowledge toggle comes back. The address phase is decoded before its registers, because
// the fabric registers and the ERROR response need the reply in the first data phase cycle.
module ahb_slave (
    input         clk,
    input         rst_n,
    input         handshake_rst_n,
    input         scan_en,
    input         ahb_hsel,
    input  [11:0] ahb_haddr,
    // HTRANS bit 0 tells SEQ from NONSEQ and BUSY from IDLE, which this slave treats alike
    /* verilator lint_off UNUSEDSIGNAL */
    input  [1:0]  ahb_htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input         ahb_hwrite,
    input  [2:0]  ahb_hsize,
    input  [31:0] ahb_hwdata,
    input         ahb_hready,
    output [31:0] ahb_hrdata,
    output        ahb_hreadyout,
    output        ahb_hresp,
    input         core_in_reset,
    input         aligning,
    input  [15:0] align_discards,
    input  [15:0] overlong_discards,
    output        clear_align_discards,
    output        clear_overlong_discards,
    output        request_toggle,
    output [9:0]  request_address,
    output        request_write,
    output [31:0] request_data,
    input         acknowledge_toggle,
    input  [31:0] response_data
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_CORE = 2'd1;
    localparam [1:0] STATE_ERROR = 2'd2;

    // Address phase
    wire       access = ahb_hsel & ahb_htrans[1] & ahb_hready;
    wire       word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
    wire [9:0] word_address = ahb_haddr[11:2];

    wire fabric_status_hit = word_address == 10'h200;
    wire align_hit = word_address == 10'h201;
    wire overlong_hit = word_address == 10'h202;
    wire fabric_hit = fabric_status_hit | align_hit | overlong_hit;
    wire core_hit = (word_address == 10'h000)
                  | (word_address == 10'h001)
                  | (word_address[9:2] == 8'h01)
                  | (word_address[9:2] == 8'h02)
                  | (word_address == 10'h00C)
                  | (word_address[9:5] == 5'b00010)
`ifdef STALL_COUNTERS
                  | (word_address[9:2] == 8'h04)
`endif
                  ;

    wire take_fabric = access & word_access & fabric_hit;
    wire take_core = access & word_access & core_hit & !core_in_reset;
    wire take_error = access & !(take_fabric | take_core);

    // Acknowledge crossing. Its synchronizer and the copy that finds the edge are cleared together,
    // so that clearing them never looks like an acknowledge.
    wire acknowledge_synced;
    reg  acknowledge_seen;
    reg  request_flag;

    sync_cell u_acknowledge_sync (
        .clk   (clk),
        .rst_n (handshake_rst_n),
        .d     (acknowledge_toggle),
        .q     (acknowledge_synced)
    );

    wire acknowledged = acknowledge_synced != acknowledge_seen;

    // Response
    reg [1:0]  state;
    reg        write_pending;
    reg        hold_write;
    reg [9:0]  hold_address;
    reg        ready_out;
    reg        response_error;
    reg [31:0] read_data;
    reg        align_clear;
    reg        overlong_clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            write_pending <= 1'b0;
            ready_out <= 1'b1;
            response_error <= 1'b0;
            align_clear <= 1'b0;
            overlong_clear <= 1'b0;
        end else begin
            align_clear <= take_fabric & ahb_hwrite & align_hit;
            overlong_clear <= take_fabric & ahb_hwrite & overlong_hit;
            write_pending <= 1'b0;
            case (state)
                STATE_CORE: begin
                    if (acknowledged) begin
                        state <= STATE_IDLE;
                        ready_out <= 1'b1;
                    end else if (core_in_reset) begin
                        state <= STATE_ERROR;
                        response_error <= 1'b1;
                    end
                end
                STATE_ERROR: begin
                    state <= STATE_IDLE;
                    ready_out <= 1'b1;
                end
                default: begin
                    response_error <= 1'b0;
                    if (take_core) begin
                        state <= STATE_CORE;
                        write_pending <= ahb_hwrite;
                        ready_out <= 1'b0;
                    end else if (take_error) begin
                        state <= STATE_ERROR;
                        ready_out <= 1'b0;
                        response_error <= 1'b1;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if ((state == STATE_IDLE) & take_core) begin
            hold_address <= word_address;
            hold_write <= ahb_hwrite;
        end
        if ((state == STATE_IDLE) & take_fabric) begin
            read_data <= 32'd0;
            if (fabric_status_hit) begin
                read_data[1:0] <= {core_in_reset, aligning};
            end
            if (align_hit) begin
                read_data[15:0] <= align_discards;
            end
            if (overlong_hit) begin
                read_data[15:0] <= overlong_discards;
            end
        end else if ((state == STATE_CORE) & acknowledged) begin
            read_data <= response_data;
        end
    end

    // Write data is taken at the end of the first data phase cycle, on a gated clock
    wire write_data_clock;
    reg [31:0] hold_data;

    clock_gate u_write_data_gate (
        .clk         (clk),
        .enable      (write_pending),
        .test_enable (scan_en),
        .gated_clk   (write_data_clock)
    );

    always @(posedge write_data_clock) begin
        hold_data <= ahb_hwdata;
    end

    // Request toggle, sent with the write data in place
    reg core_started;

    always @(posedge clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            request_flag <= 1'b0;
            acknowledge_seen <= 1'b0;
            core_started <= 1'b0;
        end else begin
            acknowledge_seen <= acknowledge_synced;
            core_started <= (state == STATE_IDLE) & take_core;
            if (core_started) begin
                request_flag <= !request_flag;
            end
        end
    end

    assign ahb_hrdata = read_data;
    assign ahb_hreadyout = ready_out;
    assign ahb_hresp = response_error;
    assign clear_align_discards = align_clear;
    assign clear_overlong_discards = overlong_clear;
    assign request_toggle = request_flag;
    assign request_address = hold_address;
    assign request_write = hold_write;
    assign request_data = hold_data;

endmodule
