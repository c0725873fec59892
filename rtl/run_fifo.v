// Run FIFO of one lane: about 40 edited runs in flops. The entries are
// interleaved over EDGES_PER_CYCLE + 2 banks, and the oldest entries are read
// one from each bank, in bank order, with the head's bank marked. For up to two
// rows that have not started we keep the first entry and a mask of the run
// starts in columns 0 to 15, so the run covering the column left of the first
// group is found when the row's shift arrives, whatever the shift. When a row
// ends, its trailing runs are dropped by a jump to the next row's first entry,
// or, if that row has not arrived, by discarding writes up to the next first run.
module run_fifo #(
    parameter EDGES_PER_CYCLE = 4
) (
    input                                clk,
    input                                rst_n,
    input                                flush,
    input                                scan_en,
    input                                in_valid,
    output reg                           in_ready,
    input  [11:0]                        in_start,
    input  [7:0]                         in_region,
    input                                in_first,
    input                                in_last,
    output [(EDGES_PER_CYCLE+2)*8-1:0]   view_region,
    output [(EDGES_PER_CYCLE+2)*12-1:0]  view_start,
    output [EDGES_PER_CYCLE+1:0]         view_head,
    output [EDGES_PER_CYCLE+1:0]         view_member,
    output [EDGES_PER_CYCLE+1:0]         view_known,
    output                               next_ready,
    input                                shift_valid,
    input  [4:0]                         shift_base,
    input  [3:0]                         pop_count,
    input                                row_start,
    input                                row_end,
    output reg                           idle
);

    // Entry p sits in bank p mod BANKS, row p / BANKS. At least 37 entries
    // keep full rate at the burst limit of k + 32 edges in k groups, because
    // the head, the entry that closes a group and the last entry of the row
    // before also take room.
    localparam integer BANKS = EDGES_PER_CYCLE + 2;
    localparam integer ROWS = (37 + BANKS - 1) / BANKS;
    localparam integer DEPTH = BANKS * ROWS;
    localparam integer LAST_ENTRY_INDEX = DEPTH - 1;
    localparam integer LAST_BANK_INDEX = BANKS - 1;
    localparam integer LAST_ROW_INDEX = ROWS - 1;
    localparam [5:0] LAST_ENTRY = LAST_ENTRY_INDEX[5:0];
    localparam [3:0] LAST_BANK = LAST_BANK_INDEX[3:0];
    localparam [2:0] LAST_ROW = LAST_ROW_INDEX[2:0];
    localparam [5:0] BANK_COUNT = BANKS[5:0];

    reg [5:0] write_pointer;
    reg [5:0] read_pointer;
    reg [3:0] read_bank;
    reg [2:0] read_row;
    reg [5:0] fill;
    reg       dropping;

    // Positions wrap at DEPTH, which need not be a power of two
    function [5:0] advance;
        input [5:0] position;
        input [5:0] amount;
        reg   [6:0] sum;
        begin
            sum = {1'b0, position} + {1'b0, amount};
            advance = (sum > {1'b0, LAST_ENTRY}) ? sum[5:0] - DEPTH[5:0] : sum[5:0];
        end
    endfunction

    // A position below 64 leaves the high bits of its remainder and quotient at zero
    /* verilator lint_off UNUSEDSIGNAL */
    function [3:0] bank_of;
        input [5:0] position;
        reg   [5:0] remainder;
        begin
            remainder = position % BANK_COUNT;
            bank_of = remainder[3:0];
        end
    endfunction

    function [2:0] row_of;
        input [5:0] position;
        reg   [5:0] quotient;
        begin
            quotient = position / BANK_COUNT;
            row_of = quotient[2:0];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function [5:0] distance;
        input [5:0] target;
        input [5:0] origin;
        begin
            distance = (target >= origin) ? target - origin : target + DEPTH[5:0] - origin;
        end
    endfunction
    wire accept = in_valid && in_ready;
    wire store = accept && (in_first || !dropping);
    wire store_first = store && in_first;

    // Entries
    wire [20:0] entry_data [0:DEPTH-1];

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            localparam [5:0] POSITION = index;
            wire entry_clk;
            reg [20:0] data;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (store && (write_pointer == POSITION)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= {in_last, in_region, in_start};
            end

            assign entry_data[index] = data;
        end
    endgenerate

    // One entry from each bank: banks left of the read bank give their next row
    wire [20:0] bank_data [0:15];
    wire [2:0]  next_row = (read_row == LAST_ROW) ? 3'd0 : read_row + 3'd1;

    generate
        for (index = 0; index < BANKS; index = index + 1) begin : g_bank
            localparam [3:0] BANK = index;
            wire [2:0] bank_row = (BANK < read_bank) ? next_row : read_row;
            reg [20:0] data;
            integer    line;

            always @* begin
                data = 21'd0;
                for (line = 0; line < ROWS; line = line + 1) begin
                    if (bank_row == line[2:0]) begin
                        data = data | entry_data[line * BANKS + index];
                    end
                end
            end

            assign bank_data[index] = data;
        end
        for (index = BANKS; index < 16; index = index + 1) begin : g_unused_bank
            assign bank_data[index] = 21'd0;
        end
    endgenerate

    // Rank of each bank's entry behind the head, and the same flags in rank
    // order, where a last-of-row entry ends the row for every later rank
    reg [3:0] rank [0:BANKS-1];
    reg [3:0] bank_at [0:BANKS-1];
    reg [BANKS-1:0] last_in_rank;
    reg [15:0]      member_in_rank;
    reg [15:0]      known_in_rank;
    reg [4:0]       bank_sum;
    reg             stopped;
    integer         slot;

    always @* begin
        for (slot = 0; slot < BANKS; slot = slot + 1) begin
            rank[slot] = (slot[3:0] >= read_bank) ? slot[3:0] - read_bank : slot[3:0] + BANKS[3:0] - read_bank;
            bank_sum = {1'b0, read_bank} + slot[4:0];
            bank_at[slot] = (bank_sum > {1'b0, LAST_BANK}) ? bank_sum[3:0] - BANKS[3:0] : bank_sum[3:0];
        end
        for (slot = 0; slot < BANKS; slot = slot + 1) begin
            last_in_rank[slot] = bank_data[bank_at[slot]][20];
        end
        stopped = 1'b0;
        member_in_rank = 16'd0;
        known_in_rank = 16'd0;
        known_in_rank[0] = 1'b1;
        for (slot = 1; slot < BANKS; slot = slot + 1) begin
            stopped = stopped || last_in_rank[slot - 1];
            member_in_rank[slot] = (fill > slot[5:0]) && !stopped;
            known_in_rank[slot] = (fill > slot[5:0]) || stopped;
        end
    end

    generate
        for (index = 0; index < BANKS; index = index + 1) begin : g_view
            localparam [3:0] BANK = index;
            assign view_region[8 * index +: 8] = bank_data[index][19:12];
            assign view_start[12 * index +: 12] = bank_data[index][11:0];
            assign view_head[index] = (read_bank == BANK);
            assign view_member[index] = member_in_rank[rank[index]];
            assign view_known[index] = known_in_rank[rank[index]];
        end
    endgenerate

    // Rows queued behind the active one
    reg [1:0]  queued;
    reg [5:0]  first_pointer [0:1];
    reg [15:0] lead_mask [0:1];
    reg        ready [0:1];
    reg        complete [0:1];

    reg [1:0]  queued_next;
    reg [5:0]  first_pointer_next [0:1];
    reg [15:0] lead_mask_next [0:1];
    reg        ready_next [0:1];
    reg        complete_next [0:1];

    wire [15:0] lead_bit = (in_start < 12'd16) ? (16'd1 << in_start[3:0]) : 16'd0;
    wire row_is_ready = in_last || (in_start >= 12'd24);

    reg [1:0]  queued_written;
    reg        complete_written [0:1];

    always @* begin
        queued_next = queued;
        first_pointer_next[0] = first_pointer[0];
        first_pointer_next[1] = first_pointer[1];
        lead_mask_next[0] = lead_mask[0];
        lead_mask_next[1] = lead_mask[1];
        ready_next[0] = ready[0];
        ready_next[1] = ready[1];
        complete_next[0] = complete[0];
        complete_next[1] = complete[1];

        if (store_first) begin
            if (queued == 2'd0) begin
                first_pointer_next[0] = write_pointer;
                lead_mask_next[0] = lead_bit;
                ready_next[0] = row_is_ready;
                complete_next[0] = in_last;
            end else begin
                first_pointer_next[1] = write_pointer;
                lead_mask_next[1] = lead_bit;
                ready_next[1] = row_is_ready;
                complete_next[1] = in_last;
            end
            queued_next = queued + 2'd1;
        end else if (store) begin
            if ((queued == 2'd1) && !complete[0]) begin
                lead_mask_next[0] = lead_mask[0] | lead_bit;
                ready_next[0] = ready[0] || row_is_ready;
                complete_next[0] = in_last;
            end
            if ((queued == 2'd2) && !complete[1]) begin
                lead_mask_next[1] = lead_mask[1] | lead_bit;
                ready_next[1] = ready[1] || row_is_ready;
                complete_next[1] = in_last;
            end
        end

        queued_written = queued_next;
        complete_written[0] = complete_next[0];
        complete_written[1] = complete_next[1];

        if (row_start) begin
            queued_next = queued_next - 2'd1;
            first_pointer_next[0] = first_pointer_next[1];
            lead_mask_next[0] = lead_mask_next[1];
            ready_next[0] = ready_next[1];
            complete_next[0] = complete_next[1];
        end
    end

    assign next_ready = (queued != 2'd0) && ready[0];

    // Run covering the column left of the first group, found when the
    // row's shift arrives. The next row cannot start or leave the queue
    // before then, because the lane has no shift for it.
    reg [3:0] lead_count;
    integer column;

    always @* begin
        lead_count = 4'd0;
        for (column = 1; column < 16; column = column + 1) begin
            if (lead_mask[0][column] && (column[4:0] < shift_base)) begin
                lead_count = lead_count + 4'd1;
            end
        end
    end

    reg [3:0] lead;

    always @(posedge clk) begin
        if (shift_valid) begin
            lead <= lead_count;
        end
    end

    wire [5:0] head_pointer = advance(first_pointer[0], {2'd0, lead});
    wire [3:0] head_bank = bank_of(head_pointer);
    wire [2:0] head_row = row_of(head_pointer);

    // Entries from the head on. With the read pointer on the head the FIFO
    // may be full, which the distance cannot tell from empty.
    wire [5:0] head_fill = (read_pointer == head_pointer) ? fill : distance(write_pointer, head_pointer);

    // Pointers
    reg [5:0] read_pointer_next;
    reg [5:0] fill_next;
    reg       dropping_next;

    always @* begin
        read_pointer_next = advance(read_pointer, {2'd0, pop_count});
        fill_next = fill + {5'd0, store} - {2'd0, pop_count};
        dropping_next = dropping && !store_first;
        if (row_start) begin
            read_pointer_next = head_pointer;
            fill_next = head_fill + {5'd0, store};
        end else if (row_end) begin
            if (queued != 2'd0) begin
                read_pointer_next = first_pointer[0];
                fill_next = fill + {5'd0, store} - distance(first_pointer[0], read_pointer);
            end else if (store_first) begin
                read_pointer_next = write_pointer;
                fill_next = 6'd1;
            end else begin
                read_pointer_next = advance(write_pointer, {5'd0, store});
                fill_next = 6'd0;
                dropping_next = 1'b1;
            end
        end
    end

    wire [5:0] write_pointer_next = advance(write_pointer, {5'd0, store});

    // The write side ignores this cycle's pops and jumps, which only make
    // room, so that in_ready stays off the expander's loop.
    wire [5:0] fill_written = fill + {5'd0, store};

    // Bank and row of the read pointer. A pop moves less than a bank round,
    // and each jump target is split in parallel, to keep this off the
    // expander's loop.
    wire [5:0] write_pointer_after = advance(write_pointer, 6'd1);
    wire [4:0] popped_bank = {1'b0, read_bank} + {1'b0, pop_count};
    reg  [3:0] read_bank_next;
    reg  [2:0] read_row_next;

    always @* begin
        if (popped_bank > {1'b0, LAST_BANK}) begin
            read_bank_next = popped_bank[3:0] - BANKS[3:0];
            read_row_next = next_row;
        end else begin
            read_bank_next = popped_bank[3:0];
            read_row_next = read_row;
        end
        if (row_start) begin
            read_bank_next = head_bank;
            read_row_next = head_row;
        end else if (row_end) begin
            if (queued != 2'd0) begin
                read_bank_next = bank_of(first_pointer[0]);
                read_row_next = row_of(first_pointer[0]);
            end else if (store_first || !store) begin
                read_bank_next = bank_of(write_pointer);
                read_row_next = row_of(write_pointer);
            end else begin
                read_bank_next = bank_of(write_pointer_after);
                read_row_next = row_of(write_pointer_after);
            end
        end
    end


    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 6'd0;
            read_pointer <= 6'd0;
            read_bank <= 4'd0;
            read_row <= 3'd0;
            fill <= 6'd0;
            dropping <= 1'b1;
            in_ready <= 1'b0;
            queued <= 2'd0;
            ready[0] <= 1'b0;
            ready[1] <= 1'b0;
            complete[0] <= 1'b0;
            complete[1] <= 1'b0;
            idle <= 1'b1;
        end else if (flush) begin
            write_pointer <= 6'd0;
            read_pointer <= 6'd0;
            read_bank <= 4'd0;
            read_row <= 3'd0;
            fill <= 6'd0;
            dropping <= 1'b1;
            in_ready <= 1'b0;
            queued <= 2'd0;
            ready[0] <= 1'b0;
            ready[1] <= 1'b0;
            complete[0] <= 1'b0;
            complete[1] <= 1'b0;
            idle <= 1'b1;
        end else begin
            write_pointer <= write_pointer_next;
            read_pointer <= read_pointer_next;
            read_bank <= read_bank_next;
            read_row <= read_row_next;
            fill <= fill_next;
            dropping <= dropping_next;
            in_ready <= (fill_written != DEPTH[5:0]) && !((queued_written == 2'd2) && complete_written[1]);
            queued <= queued_next;
            ready[0] <= ready_next[0];
            ready[1] <= ready_next[1];
            complete[0] <= complete_next[0];
            complete[1] <= complete_next[1];
            idle <= (fill == 6'd0) && (queued == 2'd0);
        end
    end

    // Row pointers and masks carry no reset because queued qualifies them
    always @(posedge clk) begin
        first_pointer[0] <= first_pointer_next[0];
        first_pointer[1] <= first_pointer_next[1];
        lead_mask[0] <= lead_mask_next[0];
        lead_mask[1] <= lead_mask_next[1];
    end

endmodule
