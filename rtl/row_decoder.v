// Row decoder of one lane. It takes one code a cycle from the lane's code buffer, emits one run and
// moves the current column a0 against the previous row's run list, the reference. The reference
// streams from one run list SRAM through a prefetch queue into a four-entry window, while the row's
// own runs go to the other list; the lists swap when a row completes. A V code continues the
// reference run at the window head, and an H code seeks the run that covers its new a0 by comparing
// the window ends with it, so that H codes never wait for the reference.
module row_decoder (
    input         clk,
    input         rst_n,
    input         flush,
    input         scan_en,
    input         code_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [31:0] code_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output        code_pop,
    output        run_valid,
    input         run_ready,
    output [11:0] run_start,
    output [7:0]  run_region,
    output        run_first,
    output        run_last,
    output        error_event,
    output        idle
);

    localparam [11:0] ROW_END = 12'd2064;
    localparam [2:0]  READ_CREDITS = 3'd6;

    // A list entry is {end, start, region}; the end of a run is the start of the next. The window
    // keeps {end, region} only, and the start of the entry behind its head.
    localparam [19:0] BLANK_ENTRY = {ROW_END, 8'd0};

    // Code fields. Bits 27:20 of a code are never used.
    wire [3:0]  code_kind = code_data[31:28];
    wire        code_is_fill = code_kind == 4'd0;
    wire        code_is_v = code_kind == 4'd1;
    wire        code_is_h = code_kind == 4'd2;
    wire        code_is_end = code_kind == 4'd3;
    wire        code_is_reserved = code_kind[3] | code_kind[2];
    wire [5:0]  code_offset = code_data[5:0];
    wire [11:0] code_length = code_data[11:0];
    wire [7:0]  code_region = code_data[19:12];
    wire [7:0]  code_row = code_data[7:0];
    wire        code_swath_start = code_data[16];

    // Row state
    reg [11:0] column;
    reg [7:0]  run_count;
    reg        run_limit;
    reg        row_empty;
    reg        row_complete;
    reg [7:0]  row_number;
    reg [6:0]  fill_count;
    reg        filling;
    reg        fill_error;

    // Reference window: head entries, the entry behind the head, and how the head relates to p.
    // exact: the head is reference run p itself (after a V). Otherwise p is the run that covers
    // a0, and aligned says it has been found, at the head or (use_behind) just behind it.
    reg [19:0] head_entry;
    reg [19:0] next_entry [1:3];
    wire [19:0] window_entry [0:3];
    reg [3:0]  window_valid;
    reg [3:0]  window_last;
    reg [19:0] behind_entry;
    reg [11:0] behind_start;
    reg        behind_start_known;
    reg        head_first;
    reg        behind_valid;
    reg        behind_last;
    reg        exact;
    reg        aligned;
    reg        use_behind;
    reg [7:0]  head_base;
    reg [2:0]  head_step;

    // Prefetch queue and reader
    reg        restart_late;
    reg [19:0] queue_entry [0:1];
    reg [1:0]  queue_count;
    reg [1:0]  queue_last;
    reg [7:0]  read_index;
    reg [7:0]  ref_count;
    reg [2:0]  credits;
    reg        ref_select;
    reg [1:0]  list_enable;
    reg [1:0]  list_write;
    reg [7:0]  list_address [0:1];
    reg [31:0] list_write_data;
    reg        issue_last;
    reg [1:0]  read_out;
    reg        read_out_last;
    reg        capture_valid;
    reg        capture_select;
    reg        capture_last;
    wire [39:0] capture_bus;

    // Output queue
    reg [21:0] out_head;
    reg [21:0] out_tail;
    reg        out_head_valid;
    reg        out_tail_valid;
    reg        error_pulse;
    reg        idle_flag;

    // Stall conditions
    wire out_room = !out_tail_valid;
    wire v_ready = exact ? (window_valid[0] | behind_last) : aligned;
    wire code_turn = code_valid & out_room & !filling;
    wire take_code = code_turn & !(code_is_v & !row_complete & !v_ready);

    assign code_pop = take_code;

    wire in_row = !row_complete;
    wire do_v = take_code & in_row & code_is_v;
    wire do_h = take_code & in_row & code_is_h;
    wire do_end = take_code & code_is_end;
    wire do_reserved = take_code & in_row & code_is_reserved;
    wire do_discard = take_code & row_complete & !code_is_end & !code_is_fill;

    // V code: continue run p from a0 to its end plus the offset. The checks are written as
    // three-input sums or as equalities with a value formed from the code alone, to keep the loop
    // to one carry chain.
    wire [11:0] v_end = use_behind ? behind_entry[19:8] : head_entry[19:8];
    wire [7:0]  v_region = use_behind ? behind_entry[7:0] : head_entry[7:0];
    wire [13:0] v_offset = {{8{code_offset[5]}}, code_offset};
    wire [11:0] v_sum = v_end + v_offset[11:0];

    // Only the sign bits of these sums are used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] v_over = {2'b00, v_end} + v_offset - {2'b00, column} - 14'd1;
    wire [13:0] v_beyond = {2'b00, v_end} + (v_offset - {2'b00, ROW_END} - 14'd1);
    wire [13:0] v_short = {2'b00, v_end} + (v_offset - {2'b00, ROW_END});
    /* verilator lint_on UNUSEDSIGNAL */
    wire [13:0] v_finish_end = {2'b00, ROW_END} - v_offset;
    wire        v_past = exact & !window_valid[0];
    wire        v_bad = v_past | v_over[13] | !v_beyond[13];
    wire        v_done = {2'b00, v_end} == v_finish_end;
    wire        v_stop = v_past | v_over[13] | !v_short[13] | run_limit;

    // H code: explicit length
    wire [11:0] h_sum = column + code_length;
    wire [12:0] h_room = {1'b0, ROW_END} - {1'b0, code_length};
    wire        h_bad = (code_length == 12'd0) | (h_room[12] | ({1'b0, column} > h_room));
    wire        h_done = {1'b0, column} == h_room;
    wire        h_stop = (code_length == 12'd0) | h_room[12] | ({1'b0, column} >= h_room) | run_limit;

    // END code against the row number
    wire [7:0] row_gap = code_row - row_number;
    wire       end_match = row_gap == 8'd0;
    wire       end_stray = row_gap[7];
    wire       end_lost = !end_stray & !end_match;
    wire       end_closes = do_end & !end_stray;
    wire       end_blank = end_closes & (code_swath_start | end_lost);

    // Completion and errors
    wire v_finish = do_v & (v_bad | (run_limit & !v_done));
    wire h_finish = do_h & (h_bad | (run_limit & !h_done));
    wire end_finish = end_closes & in_row;
    wire fault_finish = v_finish | h_finish | do_reserved | end_finish;
    wire row_finish = (do_v & v_stop) | (do_h & h_stop) | do_reserved | end_finish;
    wire emit_code = do_v | do_h | do_reserved | end_finish;

    // A list write is issued for every END inside a row too, so that its enable waits for no row
    // number compare. A stray END leaves run_count as it was, and the next run overwrites the entry.
    wire list_store = do_v | do_h | do_reserved | (do_end & in_row);
    wire emit_fill = filling & out_room;
    wire error_now = fault_finish | do_discard | (do_end & end_stray) | (emit_fill & fill_error);

    // The code kind picks the sums and the region, and the completion checks, which settle last,
    // only override them
    wire [11:0] code_end = do_v ? v_sum : h_sum;
    wire [7:0]  code_region_now = do_v ? v_region : (do_h ? code_region : 8'd0);
    wire [11:0] run_end = row_finish ? ROW_END : code_end;
    wire [7:0]  run_region_now = fault_finish ? 8'd0 : code_region_now;

    // H seek compares: window entries that end at or left of the new a0 are passed
    reg [3:0] h_passed;
    reg [3:0] seek_passed;
    reg [13:0] h_margin [0:3];

    always @(*) begin : window_compare
        integer i;

        for (i = 0; i < 4; i = i + 1) begin
            h_margin[i] = {2'b00, column} + {2'b00, code_length} - {2'b00, window_entry[i][19:8]};
            h_passed[i] = window_valid[i] & !h_margin[i][13];
            seek_passed[i] = window_valid[i] & (window_entry[i][19:8] <= column);
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] behind_end_margin = {2'b00, column} + {2'b00, code_length} - {2'b00, behind_entry[19:8]};
    wire [13:0] behind_start_margin = {2'b00, column} + {2'b00, code_length} - {2'b00, behind_start};
    /* verilator lint_on UNUSEDSIGNAL */
    wire h_behind = behind_valid & behind_end_margin[13];
    wire h_deep = h_behind & (behind_start_margin[13] | !behind_start_known);

    // Entries dropped from the window head this cycle, as a thermometer code
    reg [3:0] passed;

    always @(*) begin
        if (do_v)
            passed = {3'b000, window_valid[0] & !use_behind};
        else if (do_h)
            passed = h_behind ? 4'b0000 : h_passed;
        else if (!exact)
            passed = seek_passed;
        else
            passed = 4'b0000;
    end

    wire [4:0] drop;
    assign drop[0] = !passed[0];
    assign drop[1] = passed[0] & !passed[1];
    assign drop[2] = passed[1] & !passed[2];
    assign drop[3] = passed[2] & !passed[3];
    assign drop[4] = passed[3];

    wire [2:0] drop_count = {drop[4], drop[2] | drop[3], drop[1] | drop[3]};

    // Window after the drop
    reg [19:0] shifted_entry [0:3];
    reg [3:0]  shifted_valid;
    reg [3:0]  shifted_last;
    reg [19:0] dropped_entry;
    reg [11:0] dropped_start;
    reg        dropped_last;

    always @(*) begin : window_shift
        integer i;

        for (i = 0; i < 4; i = i + 1) begin
            shifted_entry[i] = window_entry[i];
            shifted_valid[i] = window_valid[i] & drop[0];
            shifted_last[i] = window_last[i];
        end
        for (i = 0; i < 3; i = i + 1) begin
            if (drop[1]) begin
                shifted_entry[i] = window_entry[i + 1];
                shifted_valid[i] = window_valid[i + 1];
                shifted_last[i] = window_last[i + 1];
            end
        end
        for (i = 0; i < 2; i = i + 1) begin
            if (drop[2]) begin
                shifted_entry[i] = window_entry[i + 2];
                shifted_valid[i] = window_valid[i + 2];
                shifted_last[i] = window_last[i + 2];
            end
        end
        if (drop[3]) begin
            shifted_entry[0] = window_entry[3];
            shifted_valid[0] = window_valid[3];
            shifted_last[0] = window_last[3];
        end
        if (drop[1] | drop[2] | drop[3]) begin
            shifted_valid[3] = 1'b0;
        end
        if (drop[2] | drop[3]) begin
            shifted_valid[2] = 1'b0;
        end
        if (drop[3]) begin
            shifted_valid[1] = 1'b0;
        end
        if (drop[4]) begin
            shifted_valid = 4'b0000;
        end
        dropped_entry = window_entry[0];
        dropped_last = window_last[0];
        dropped_start = behind_entry[19:8];
        for (i = 1; i < 4; i = i + 1) begin
            if (drop[i + 1]) begin
                dropped_entry = window_entry[i];
                dropped_last = window_last[i];
                dropped_start = window_entry[i - 1][19:8];
            end
        end
    end

    // Entry offered to the window: the queue head, or the capture register when the queue is empty
    wire [19:0] capture_data = capture_select ? capture_bus[39:20] : capture_bus[19:0];
    wire        queue_empty = queue_count == 2'd0;
    wire [19:0] offer_entry = queue_empty ? capture_data : queue_entry[0];
    wire        offer_last = queue_empty ? capture_last : queue_last[0];
    wire        offer_valid = !queue_empty | capture_valid;
    wire        take = offer_valid & !window_valid[3] & !restart_late;

    reg [3:0] fill_slot;

    always @(*) begin : window_fill
        integer i;

        fill_slot[0] = take & !shifted_valid[0];
        for (i = 1; i < 4; i = i + 1) begin
            fill_slot[i] = take & !shifted_valid[i] & shifted_valid[i - 1];
        end
    end

    // Reference restarts: a new row, a blank reference, or an H code far behind the head
    wire restart_far = do_h & h_deep & !row_finish;
    wire restart = row_finish | end_blank | restart_far;
    // The head index is kept as a base and the last step, so that no adder follows the drop count
    wire [7:0] head_index = head_base + {5'd0, head_step};
    wire [7:0] far_index = (head_index > 8'd32) ? head_index - 8'd32 : 8'd0;

    // The reader and the queue are cleared one cycle after a restart, to keep the code checks out
    // of their enables; in between no entry is taken and no read is issued.
    wire read_issue = (credits != 3'd0) & (read_index != ref_count) & !restart_late;

    // Row and code state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column <= 12'd0;
            run_count <= 8'd0;
            run_limit <= 1'b0;
            row_empty <= 1'b1;
            row_complete <= 1'b0;
            row_number <= 8'd0;
            fill_count <= 7'd0;
            filling <= 1'b0;
            fill_error <= 1'b0;
            error_pulse <= 1'b0;
            idle_flag <= 1'b1;
        end else if (flush) begin
            column <= 12'd0;
            run_count <= 8'd0;
            run_limit <= 1'b0;
            row_empty <= 1'b1;
            row_complete <= 1'b0;
            row_number <= 8'd0;
            fill_count <= 7'd0;
            filling <= 1'b0;
            fill_error <= 1'b0;
            error_pulse <= 1'b0;
            idle_flag <= 1'b1;
        end else begin
            error_pulse <= error_now;
            idle_flag <= !row_complete & row_empty & !filling & !out_head_valid;
            if (row_finish) begin
                column <= 12'd0;
                run_count <= 8'd0;
                run_limit <= 1'b0;
                row_empty <= 1'b1;
            end else if (emit_code) begin
                column <= code_end;
                run_count <= run_count + 8'd1;
                run_limit <= run_count == 8'd253;
                row_empty <= 1'b0;
            end
            if (end_closes) begin
                row_complete <= 1'b0;
            end else if (row_finish) begin
                row_complete <= 1'b1;
            end
            if (end_closes) begin
                row_number <= code_swath_start ? 8'd0 : code_row + 8'd1;
            end
            if (end_closes & end_lost) begin
                fill_count <= row_gap[6:0];
                filling <= 1'b1;
                fill_error <= 1'b1;
            end else if (emit_fill) begin
                fill_count <= fill_count - 7'd1;
                filling <= fill_count != 7'd1;
                fill_error <= 1'b0;
            end
        end
    end

    // Window control
    always @(posedge clk or negedge rst_n) begin : window_control
        integer i;

        if (!rst_n) begin
            window_valid <= 4'b0001;
            window_last <= 4'b0001;
            behind_valid <= 1'b0;
            behind_last <= 1'b0;
            exact <= 1'b1;
            aligned <= 1'b0;
            use_behind <= 1'b0;
            head_base <= 8'd0;
            head_step <= 3'd0;
            head_first <= 1'b1;
            behind_start_known <= 1'b0;
        end else if (flush | end_blank) begin
            window_valid <= 4'b0001;
            window_last <= 4'b0001;
            behind_valid <= 1'b0;
            behind_last <= 1'b0;
            exact <= 1'b1;
            aligned <= 1'b0;
            use_behind <= 1'b0;
            head_base <= 8'd0;
            head_step <= 3'd0;
            head_first <= 1'b1;
            behind_start_known <= 1'b0;
        end else if (row_finish) begin
            window_valid <= 4'b0000;
            behind_valid <= 1'b0;
            behind_last <= 1'b0;
            exact <= 1'b1;
            aligned <= 1'b0;
            use_behind <= 1'b0;
            head_base <= 8'd0;
            head_step <= 3'd0;
            head_first <= 1'b1;
            behind_start_known <= 1'b0;
        end else if (restart_far) begin
            window_valid <= 4'b0000;
            behind_valid <= 1'b0;
            behind_last <= 1'b0;
            exact <= 1'b0;
            aligned <= 1'b0;
            use_behind <= 1'b0;
            head_base <= far_index;
            head_step <= 3'd0;
            head_first <= far_index == 8'd0;
            behind_start_known <= 1'b0;
        end else begin
            window_valid <= shifted_valid | fill_slot;
            for (i = 0; i < 4; i = i + 1) begin
                window_last[i] <= fill_slot[i] ? offer_last : shifted_last[i];
            end
            // The start of a single dropped entry is the end of the one behind it, which is
            // unknown right after a restart in the middle of the list.
            if (!drop[0]) begin
                behind_valid <= 1'b1;
                behind_last <= dropped_last;
                behind_start_known <= !drop[1] | behind_valid | head_first;
                head_first <= 1'b0;
            end
            head_base <= head_index;
            head_step <= drop_count;
            if (do_v) begin
                exact <= 1'b1;
                aligned <= 1'b0;
                use_behind <= 1'b0;
            end else if (do_h) begin
                exact <= 1'b0;
                aligned <= h_behind | shifted_valid[0];
                use_behind <= h_behind;
            end else if (!exact) begin
                aligned <= use_behind | shifted_valid[0];
            end
        end
    end

    // Window entries carry no reset, except the head, which holds the blank reference after reset
    assign window_entry[0] = head_entry;
    assign window_entry[1] = next_entry[1];
    assign window_entry[2] = next_entry[2];
    assign window_entry[3] = next_entry[3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_entry <= BLANK_ENTRY;
        end else if (flush | end_blank) begin
            head_entry <= BLANK_ENTRY;
        end else begin
            head_entry <= fill_slot[0] ? offer_entry : shifted_entry[0];
        end
    end

    always @(posedge clk) begin : window_entries
        integer i;

        for (i = 1; i < 4; i = i + 1) begin
            next_entry[i] <= fill_slot[i] ? offer_entry : shifted_entry[i];
        end
        if (!drop[0]) begin
            behind_entry <= dropped_entry;
            behind_start <= (drop[1] & !behind_valid) ? 12'd0 : dropped_start;
        end
    end

    // Prefetch queue, credits and reader
    always @(posedge clk or negedge rst_n) begin : reader
        integer i;

        if (!rst_n) begin
            restart_late <= 1'b0;
            queue_count <= 2'd0;
            queue_last <= 2'b00;
            read_index <= 8'd0;
            ref_count <= 8'd0;
            credits <= READ_CREDITS;
            ref_select <= 1'b0;
            list_enable <= 2'b00;
            list_write <= 2'b00;
            issue_last <= 1'b0;
            read_out <= 2'b00;
            read_out_last <= 1'b0;
            capture_valid <= 1'b0;
            capture_select <= 1'b0;
            capture_last <= 1'b0;
        end else if (flush) begin
            restart_late <= 1'b0;
            queue_count <= 2'd0;
            queue_last <= 2'b00;
            read_index <= 8'd0;
            ref_count <= 8'd0;
            credits <= READ_CREDITS;
            ref_select <= 1'b0;
            list_enable <= 2'b00;
            list_write <= 2'b00;
            issue_last <= 1'b0;
            read_out <= 2'b00;
            read_out_last <= 1'b0;
            capture_valid <= 1'b0;
            capture_select <= 1'b0;
            capture_last <= 1'b0;
        end else begin
            restart_late <= restart;
            read_out_last <= issue_last;
            capture_select <= read_out[1];
            capture_last <= read_out_last;
            issue_last <= read_index == ref_count - 8'd1;

            // Each list's port: the current list takes the row's runs, the reference is read
            for (i = 0; i < 2; i = i + 1) begin
                list_enable[i] <= 1'b0;
                list_write[i] <= 1'b0;
                if (list_store & (ref_select != i[0])) begin
                    list_enable[i] <= 1'b1;
                    list_write[i] <= 1'b1;
                end else if (read_issue & (ref_select == i[0])) begin
                    list_enable[i] <= 1'b1;
                end
            end

            if (row_finish) begin
                ref_select <= !ref_select;
            end
            if (end_blank) begin
                ref_count <= 8'd0;
            end else if (row_finish) begin
                ref_count <= run_count + 8'd1;
            end

            if (restart_late) begin
                read_out <= 2'b00;
                capture_valid <= 1'b0;
                read_index <= head_index;
                credits <= READ_CREDITS;
                queue_count <= 2'd0;
            end else begin
                read_out <= list_enable & ~list_write;
                capture_valid <= read_out != 2'b00;
                read_index <= read_index + {7'd0, read_issue};
                credits <= credits - {2'd0, read_issue} + drop_count;
                if (take & !queue_empty) begin
                    if (capture_valid) begin
                        queue_last <= (queue_count == 2'd2) ? {capture_last, queue_last[1]} : {1'b0, capture_last};
                    end else begin
                        queue_count <= queue_count - 2'd1;
                        queue_last <= {1'b0, queue_last[1]};
                    end
                end else if (capture_valid & !take) begin
                    queue_count <= queue_count + 2'd1;
                    if (queue_empty) begin
                        queue_last[0] <= capture_last;
                    end else begin
                        queue_last[1] <= capture_last;
                    end
                end
            end
        end
    end

    always @(posedge clk) begin : list_inputs
        integer i;

        for (i = 0; i < 2; i = i + 1) begin
            if (list_store & (ref_select != i[0])) begin
                list_address[i] <= run_count;
            end else begin
                list_address[i] <= read_index;
            end
        end
        if (list_store) begin
            list_write_data <= {run_end, column, run_region_now};
        end
        if (take & !queue_empty) begin
            queue_entry[0] <= (queue_count == 2'd2) ? queue_entry[1] : capture_data;
            queue_entry[1] <= capture_data;
        end else if (capture_valid & !take) begin
            if (queue_empty) begin
                queue_entry[0] <= capture_data;
            end else begin
                queue_entry[1] <= capture_data;
            end
        end
    end

    // Run lists. Read data is captured straight from the macro pins on a gated clock.
    genvar list;
    generate
        for (list = 0; list < 2; list = list + 1) begin : g_list
            wire        capture_clock;
            // The start column in bits 19:8 is written for each run but not read back
            /* verilator lint_off UNUSEDSIGNAL */
            wire [31:0] read_data;
            /* verilator lint_on UNUSEDSIGNAL */
            reg  [19:0] captured;

            sram_1p_256x32 u_list (
                .clk        (clk),
                .enable     (list_enable[list]),
                .write      (list_write[list]),
                .address    (list_address[list]),
                .write_data (list_write_data),
                .read_data  (read_data)
            );

            clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (read_out[list]),
                .test_enable (scan_en),
                .gated_clk   (capture_clock)
            );

            always @(posedge capture_clock) begin
                captured <= {read_data[31:20], read_data[7:0]};
            end

            assign capture_bus[20 * list +: 20] = captured;
        end
    endgenerate

    // Output queue of two runs
    wire [21:0] run_word = emit_fill ? {1'b1, 1'b1, 8'd0, 12'd0} : {row_finish, row_empty, run_region_now, column};
    wire        run_push = emit_code | emit_fill;
    wire        run_taken = out_head_valid & run_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_head_valid <= 1'b0;
            out_tail_valid <= 1'b0;
        end else if (flush) begin
            out_head_valid <= 1'b0;
            out_tail_valid <= 1'b0;
        end else if (run_taken | !out_head_valid) begin
            out_head_valid <= out_tail_valid | run_push;
            out_tail_valid <= 1'b0;
        end else if (run_push) begin
            out_tail_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (run_taken | !out_head_valid) begin
            out_head <= out_tail_valid ? out_tail : run_word;
        end else if (run_push) begin
            out_tail <= run_word;
        end
    end

    assign run_valid = out_head_valid;
    assign run_start = out_head[11:0];
    assign run_region = out_head[19:12];
    assign run_first = out_head[20];
    assign run_last = out_head[21];
    assign error_event = error_pulse;
    assign idle = idle_flag;

endmodule
