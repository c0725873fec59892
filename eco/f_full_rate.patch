Revision F: full rate after long H codes, and after H codes that land behind
the reference window.

Each run leaves the row decoder with its end, which the run editor passes on
and the run FIFO keeps for its newest stored run. The expander resolves that
run up to its end before the run after it arrives, so a long H code followed
by a V code that waits for the reference walk no longer holds the output at
the H code's run. A queued row is ready to start once a stored run ends at
column 24 or later.

Besides the entry behind the head, the decoder keeps the two reference entries
that it passed one at a time before it. An H code whose new a0 lies left of
the entry behind the head is looked up there in the next cycle, and the
covering entry and the ones after it go back into the window, where the
reference walk used to restart 32 entries back and read them again. The reader
then continues after the entries that the window took back.

diff -ruN a/rtl/care_area_decompressor.v b/rtl/care_area_decompressor.v
--- a/rtl/care_area_decompressor.v	2026-12-23 22:39:00.713906110 +0000
+++ b/rtl/care_area_decompressor.v	2026-12-23 22:39:00.720431947 +0000
@@ -145,6 +145,7 @@
     wire [3:0]  run_valid;
     wire [3:0]  run_ready;
     wire [47:0] run_start;
+    wire [47:0] run_end;
     wire [31:0] run_region;
     wire [3:0]  run_first;
     wire [3:0]  run_last;
@@ -184,6 +185,7 @@
                 .run_valid   (run_valid[lane]),
                 .run_ready   (run_ready[lane]),
                 .run_start   (run_start[12 * lane +: 12]),
+                .run_end     (run_end[12 * lane +: 12]),
                 .run_region  (run_region[8 * lane +: 8]),
                 .run_first   (run_first[lane]),
                 .run_last    (run_last[lane]),
@@ -272,6 +274,7 @@
         .run_valid    (run_valid),
         .run_ready    (run_ready),
         .run_start    (run_start),
+        .run_end      (run_end),
         .run_region   (run_region),
         .run_first    (run_first),
         .run_last     (run_last),
diff -ruN a/rtl/expander.v b/rtl/expander.v
--- a/rtl/expander.v	2026-12-23 22:39:00.714156791 +0000
+++ b/rtl/expander.v	2026-12-23 22:39:00.720725849 +0000
@@ -4,7 +4,8 @@
 // entry whose start lies at or left of a pixel's column moves that pixel one
 // run on. We work in the FIFO's bank order, so a pixel's run is the entry that
 // is at or left of it while the entry in the next bank is not. A pixel is
-// resolved once that next entry is known, so a group with up to
+// resolved once that next entry is known, or, for the newest entry, while
+// the pixel lies left of that entry's end, so a group with up to
 // EDGES_PER_CYCLE run starts takes one cycle and a denser one takes more,
 // writing its resolved pixels into the output queue as it goes.
 module expander #(
@@ -23,6 +24,7 @@
     input  [EDGES_PER_CYCLE+1:0]         view_head,
     input  [EDGES_PER_CYCLE+1:0]         view_member,
     input  [EDGES_PER_CYCLE+1:0]         view_known,
+    input  [11:0]                        tail_end,
     input                                next_ready,
     output [3:0]                         pop_count,
     output                               row_start,
@@ -93,6 +95,18 @@
         end
     endgenerate
 
+    // Pixels left of the newest run's end
+    wire [12:0] to_tail = {1'b0, tail_end} - {1'b0, base};
+    reg  [7:0]  before_tail;
+    integer     tail_pixel;
+
+    always @* begin
+        for (tail_pixel = 0; tail_pixel < 8; tail_pixel = tail_pixel + 1) begin
+            before_tail[tail_pixel] = !to_tail[12] && ((to_tail[11:3] != 9'd0) || (to_tail[2:0] > tail_pixel[2:0]));
+        end
+    end
+
+    // An entry whose next is unknown is the newest, so its end bounds it
     reg [7:0] resolved;
     reg [7:0] region [0:7];
     reg [3:0] starts;
@@ -106,7 +120,7 @@
             region[column] = 8'd0;
             for (candidate = 0; candidate < BANKS; candidate = candidate + 1) begin
                 if (at_or_left[candidate][column] && !next_at_or_left[candidate][column]) begin
-                    resolved[column] = resolved[column] || next_known[candidate];
+                    resolved[column] = resolved[column] || next_known[candidate] || before_tail[column];
                     region[column] = region[column] | view_region[8 * candidate +: 8];
                 end
             end
diff -ruN a/rtl/pixel_pipeline.v b/rtl/pixel_pipeline.v
--- a/rtl/pixel_pipeline.v	2026-12-23 22:39:00.714297354 +0000
+++ b/rtl/pixel_pipeline.v	2026-12-23 22:39:00.720958976 +0000
@@ -9,6 +9,7 @@
     input  [3:0]   run_valid,
     output [3:0]   run_ready,
     input  [47:0]  run_start,
+    input  [47:0]  run_end,
     input  [31:0]  run_region,
     input  [3:0]   run_first,
     input  [3:0]   run_last,
@@ -84,6 +85,7 @@
             wire        edited_valid;
             wire        edited_ready;
             wire [11:0] edited_start;
+            wire [11:0] edited_end;
             wire [7:0]  edited_region;
             wire        edited_first;
             wire        edited_last;
@@ -96,6 +98,7 @@
                 .in_valid    (run_valid[lane]),
                 .in_ready    (run_ready[lane]),
                 .in_start    (run_start[12 * lane +: 12]),
+                .in_end      (run_end[12 * lane +: 12]),
                 .in_region   (run_region[8 * lane +: 8]),
                 .in_first    (run_first[lane]),
                 .in_last     (run_last[lane]),
@@ -103,6 +106,7 @@
                 .out_valid   (edited_valid),
                 .out_ready   (edited_ready),
                 .out_start   (edited_start),
+                .out_end     (edited_end),
                 .out_region  (edited_region),
                 .out_first   (edited_first),
                 .out_last    (edited_last),
@@ -114,6 +118,7 @@
             wire [EDGES+1:0]        view_head;
             wire [EDGES+1:0]        view_member;
             wire [EDGES+1:0]        view_known;
+            wire [11:0]             tail_end;
             wire                    next_ready;
             wire [3:0]              pop_count;
             wire                    row_start;
@@ -129,6 +134,7 @@
                 .in_valid    (edited_valid),
                 .in_ready    (edited_ready),
                 .in_start    (edited_start),
+                .in_end      (edited_end),
                 .in_region   (edited_region),
                 .in_first    (edited_first),
                 .in_last     (edited_last),
@@ -137,6 +143,7 @@
                 .view_head   (view_head),
                 .view_member (view_member),
                 .view_known  (view_known),
+                .tail_end    (tail_end),
                 .next_ready  (next_ready),
                 .shift_valid (shift_valid),
                 .shift_base  (shift_base),
@@ -162,6 +169,7 @@
                 .view_head        (view_head),
                 .view_member      (view_member),
                 .view_known       (view_known),
+                .tail_end         (tail_end),
                 .next_ready       (next_ready),
                 .pop_count        (pop_count),
                 .row_start        (row_start),
diff -ruN a/rtl/row_decoder.v b/rtl/row_decoder.v
--- a/rtl/row_decoder.v	2026-12-23 22:39:00.714432267 +0000
+++ b/rtl/row_decoder.v	2026-12-23 22:39:00.726979014 +0000
@@ -3,7 +3,11 @@
 // streams from one run list SRAM through a prefetch queue into a four-entry window, while the row's
 // own runs go to the other list; the lists swap when a row completes. A V code continues the
 // reference run at the window head, and an H code seeks the run that covers its new a0 by comparing
-// the window ends with it, so that H codes never wait for the reference.
+// the window ends with it, so that H codes never wait for the reference. Each run leaves with its
+// end, so that the expander can resolve a run while the next code still waits for the reference.
+// The last entries passed one at a time stay in a short history, so that an H code that lands
+// behind the window after V codes finds its run there in one cycle rather than by reading the
+// list again.
 module row_decoder (
     input         clk,
     input         rst_n,
@@ -17,6 +21,7 @@
     output        run_valid,
     input         run_ready,
     output [11:0] run_start,
+    output [11:0] run_end,
     output [7:0]  run_region,
     output        run_first,
     output        run_last,
@@ -26,6 +31,7 @@
 
     localparam [11:0] ROW_END = 12'd2064;
     localparam [2:0]  READ_CREDITS = 3'd6;
+    localparam integer HISTORY = 2;
 
     // A list entry is {end, start, region}; the end of a run is the start of the next. The window
     // keeps {end, region} only, and the start of the entry behind its head.
@@ -75,8 +81,15 @@
     reg [7:0]  head_base;
     reg [2:0]  head_step;
 
+    // History of passed entries, newest first, behind the one behind the head. An entry's start is
+    // the end of the next older one. back_seek marks the cycle that looks an H code's a0 up there.
+    reg [19:0]        history_entry [1:HISTORY];
+    reg [HISTORY:1]   history_valid;
+    reg               back_seek;
+
     // Prefetch queue and reader
     reg        restart_late;
+    reg [2:0]  restart_skip;
     reg [19:0] queue_entry [0:1];
     reg [1:0]  queue_count;
     reg [1:0]  queue_last;
@@ -97,8 +110,8 @@
     wire [39:0] capture_bus;
 
     // Output queue
-    reg [21:0] out_head;
-    reg [21:0] out_tail;
+    reg [33:0] out_head;
+    reg [33:0] out_tail;
     reg        out_head_valid;
     reg        out_tail_valid;
     reg        error_pulse;
@@ -107,7 +120,7 @@
     // Stall conditions
     wire out_room = !out_tail_valid;
     wire v_ready = exact ? (window_valid[0] | behind_last) : aligned;
-    wire code_turn = code_valid & out_room & !filling;
+    wire code_turn = code_valid & out_room & !filling & !back_seek;
     wire take_code = code_turn & !(code_is_v & !row_complete & !v_ready);
 
     assign code_pop = take_code;
@@ -172,7 +185,7 @@
     // only override them
     wire [11:0] code_end = do_v ? v_sum : h_sum;
     wire [7:0]  code_region_now = do_v ? v_region : (do_h ? code_region : 8'd0);
-    wire [11:0] run_end = row_finish ? ROW_END : code_end;
+    wire [11:0] end_now = row_finish ? ROW_END : code_end;
     wire [7:0]  run_region_now = fault_finish ? 8'd0 : code_region_now;
 
     // H seek compares: window entries that end at or left of the new a0 are passed
@@ -205,7 +218,7 @@
             passed = {3'b000, window_valid[0] & !use_behind};
         else if (do_h)
             passed = h_behind ? 4'b0000 : h_passed;
-        else if (!exact)
+        else if (!exact & !back_seek)
             passed = seek_passed;
         else
             passed = 4'b0000;
@@ -279,13 +292,27 @@
         end
     end
 
+    // On a single drop the entry behind the head moves into the history. A drop of several
+    // entries, which only an H code or a seek makes, clears it.
+    reg [19:0]      shifted_history [1:HISTORY];
+    reg [HISTORY:1] shifted_history_valid;
+
+    always @(*) begin : history_shift
+        integer k;
+
+        for (k = 1; k <= HISTORY; k = k + 1) begin
+            shifted_history[k] = (k > 1) ? history_entry[(k > 1) ? k - 1 : 1] : behind_entry;
+            shifted_history_valid[k] = drop[1] & ((k > 1) ? history_valid[(k > 1) ? k - 1 : 1] : behind_valid);
+        end
+    end
+
     // Entry offered to the window: the queue head, or the capture register when the queue is empty
     wire [19:0] capture_data = capture_select ? capture_bus[39:20] : capture_bus[19:0];
     wire        queue_empty = queue_count == 2'd0;
     wire [19:0] offer_entry = queue_empty ? capture_data : queue_entry[0];
     wire        offer_last = queue_empty ? capture_last : queue_last[0];
     wire        offer_valid = !queue_empty | capture_valid;
-    wire        take = offer_valid & !window_valid[3] & !restart_late;
+    wire        take = offer_valid & !window_valid[3] & !restart_late & !back_seek;
 
     reg [3:0] fill_slot;
 
@@ -298,13 +325,100 @@
         end
     end
 
-    // Reference restarts: a new row, a blank reference, or an H code far behind the head
-    wire restart_far = do_h & h_deep & !row_finish;
-    wire restart = row_finish | end_blank | restart_far;
+    // An H code behind the entry behind the head: look its a0 up in the history next cycle
+    wire back_now = do_h & h_deep & !row_finish & history_valid[1];
+
     // The head index is kept as a base and the last step, so that no adder follows the drop count
     wire [7:0] head_index = head_base + {5'd0, head_step};
     wire [7:0] far_index = (head_index > 8'd32) ? head_index - 8'd32 : 8'd0;
 
+    // History lookup, from the registered a0. Ends fall with age, so the entries that end right
+    // of a0 are a prefix, and the last of them covers a0 if its start is known to be at or left of
+    // a0: the next older entry's end, or 0 for the row's first entry.
+    reg [HISTORY:1] history_right;
+    reg [HISTORY:1] history_cover;
+    reg             back_found;
+    reg [4:0]       back_depth;
+    reg [19:0]      back_entry;
+    reg [11:0]      back_start;
+    reg [19:0]      back_window [0:3];
+    reg [3:0]       back_valid;
+    reg [3:0]       back_last;
+    reg [2:0]       back_count;
+    reg [19:0]      back_line [0:HISTORY+4];
+    reg             back_line_valid [0:HISTORY+4];
+    reg             back_line_last [0:HISTORY+4];
+
+    always @(*) begin : history_lookup
+        integer k;
+        integer slot;
+
+        for (k = 1; k <= HISTORY; k = k + 1) begin
+            history_right[k] = history_valid[k] & (column < history_entry[k][19:8]);
+        end
+        for (k = 1; k <= HISTORY; k = k + 1) begin
+            if (k < HISTORY) begin
+                history_cover[k] = history_right[k] & !history_right[(k < HISTORY) ? k + 1 : k]
+                    & (history_valid[(k < HISTORY) ? k + 1 : k] | (head_index == k[7:0] + 8'd1));
+            end else begin
+                history_cover[k] = history_right[k] & (head_index == k[7:0] + 8'd1);
+            end
+        end
+        back_found = |history_cover;
+
+        back_depth = 5'd0;
+        back_entry = behind_entry;
+        back_start = 12'd0;
+        for (k = 1; k <= HISTORY; k = k + 1) begin
+            if (history_cover[k]) begin
+                back_depth = k[4:0];
+                back_entry = history_entry[k];
+                back_start = (k < HISTORY && history_valid[k + 1]) ? history_entry[(k < HISTORY) ? k + 1 : k][19:8] : 12'd0;
+            end
+        end
+
+        // Everything after the covering entry, oldest first: the history, the entry behind the
+        // head and the window. The history older than it is dropped.
+        for (slot = 0; slot <= HISTORY + 4; slot = slot + 1) begin
+            back_line[slot] = 20'd0;
+            back_line_valid[slot] = 1'b0;
+            back_line_last[slot] = 1'b0;
+        end
+        for (k = 1; k <= HISTORY; k = k + 1) begin
+            back_line[HISTORY - k] = history_entry[k];
+            back_line_valid[HISTORY - k] = history_valid[k];
+        end
+        back_line[HISTORY] = behind_entry;
+        back_line_valid[HISTORY] = behind_valid;
+        back_line_last[HISTORY] = behind_last;
+        for (slot = 0; slot < 4; slot = slot + 1) begin
+            back_line[HISTORY + 1 + slot] = window_entry[slot];
+            back_line_valid[HISTORY + 1 + slot] = window_valid[slot];
+            back_line_last[HISTORY + 1 + slot] = window_last[slot];
+        end
+        for (slot = 0; slot < 4; slot = slot + 1) begin
+            back_window[slot] = 20'd0;
+            back_valid[slot] = 1'b0;
+            back_last[slot] = 1'b0;
+            for (k = 1; k <= HISTORY; k = k + 1) begin
+                if (history_cover[k] && (HISTORY - k + 1 + slot <= HISTORY + 4)) begin
+                    back_window[slot] = back_line[HISTORY - k + 1 + slot];
+                    back_valid[slot] = back_line_valid[HISTORY - k + 1 + slot];
+                    back_last[slot] = back_line_last[HISTORY - k + 1 + slot];
+                end
+            end
+        end
+        back_count = {2'b00, back_valid[0]} + {2'b00, back_valid[1]} + {2'b00, back_valid[2]} + {2'b00, back_valid[3]};
+    end
+
+    wire back_move = back_seek & back_found;
+    wire back_far = back_seek & !back_found;
+
+    // Reference restarts: a new row, a blank reference, or an H code far behind the head. A move
+    // back into the history restarts the reader after the entries that the window takes back.
+    wire restart_far = (do_h & h_deep & !row_finish & !history_valid[1]) | back_far;
+    wire restart = row_finish | end_blank | restart_far | back_move;
+
     // The reader and the queue are cleared one cycle after a restart, to keep the code checks out
     // of their enables; in between no entry is taken and no read is issued.
     wire read_issue = (credits != 3'd0) & (read_index != ref_count) & !restart_late;
@@ -385,6 +499,8 @@
             head_step <= 3'd0;
             head_first <= 1'b1;
             behind_start_known <= 1'b0;
+            history_valid <= {HISTORY{1'b0}};
+            back_seek <= 1'b0;
         end else if (flush | end_blank) begin
             window_valid <= 4'b0001;
             window_last <= 4'b0001;
@@ -397,6 +513,8 @@
             head_step <= 3'd0;
             head_first <= 1'b1;
             behind_start_known <= 1'b0;
+            history_valid <= {HISTORY{1'b0}};
+            back_seek <= 1'b0;
         end else if (row_finish) begin
             window_valid <= 4'b0000;
             behind_valid <= 1'b0;
@@ -408,6 +526,8 @@
             head_step <= 3'd0;
             head_first <= 1'b1;
             behind_start_known <= 1'b0;
+            history_valid <= {HISTORY{1'b0}};
+            back_seek <= 1'b0;
         end else if (restart_far) begin
             window_valid <= 4'b0000;
             behind_valid <= 1'b0;
@@ -419,7 +539,25 @@
             head_step <= 3'd0;
             head_first <= far_index == 8'd0;
             behind_start_known <= 1'b0;
+            history_valid <= {HISTORY{1'b0}};
+            back_seek <= 1'b0;
+        end else if (back_move) begin
+            // The covering entry goes behind the head, the entries after it into the window
+            window_valid <= back_valid;
+            window_last <= back_last;
+            behind_valid <= 1'b1;
+            behind_last <= 1'b0;
+            behind_start_known <= 1'b1;
+            history_valid <= {HISTORY{1'b0}};
+            exact <= 1'b0;
+            aligned <= 1'b1;
+            use_behind <= 1'b1;
+            head_base <= head_index - {3'd0, back_depth};
+            head_step <= 3'd0;
+            head_first <= 1'b0;
+            back_seek <= 1'b0;
         end else begin
+            back_seek <= back_now;
             window_valid <= shifted_valid | fill_slot;
             for (i = 0; i < 4; i = i + 1) begin
                 window_last[i] <= fill_slot[i] ? offer_last : shifted_last[i];
@@ -431,6 +569,7 @@
                 behind_last <= dropped_last;
                 behind_start_known <= !drop[1] | behind_valid | head_first;
                 head_first <= 1'b0;
+                history_valid <= shifted_history_valid;
             end
             head_base <= head_index;
             head_step <= drop_count;
@@ -440,8 +579,8 @@
                 use_behind <= 1'b0;
             end else if (do_h) begin
                 exact <= 1'b0;
-                aligned <= h_behind | shifted_valid[0];
-                use_behind <= h_behind;
+                aligned <= !back_now & (h_behind | shifted_valid[0]);
+                use_behind <= !back_now & h_behind;
             end else if (!exact) begin
                 aligned <= use_behind | shifted_valid[0];
             end
@@ -459,6 +598,8 @@
             head_entry <= BLANK_ENTRY;
         end else if (flush | end_blank) begin
             head_entry <= BLANK_ENTRY;
+        end else if (back_move) begin
+            head_entry <= back_window[0];
         end else begin
             head_entry <= fill_slot[0] ? offer_entry : shifted_entry[0];
         end
@@ -468,11 +609,17 @@
         integer i;
 
         for (i = 1; i < 4; i = i + 1) begin
-            next_entry[i] <= fill_slot[i] ? offer_entry : shifted_entry[i];
+            next_entry[i] <= back_move ? back_window[i] : (fill_slot[i] ? offer_entry : shifted_entry[i]);
         end
-        if (!drop[0]) begin
+        if (back_move) begin
+            behind_entry <= back_entry;
+            behind_start <= back_start;
+        end else if (!drop[0]) begin
             behind_entry <= dropped_entry;
             behind_start <= (drop[1] & !behind_valid) ? 12'd0 : dropped_start;
+            for (i = 1; i <= HISTORY; i = i + 1) begin
+                history_entry[i] <= shifted_history[i];
+            end
         end
     end
 
@@ -482,6 +629,7 @@
 
         if (!rst_n) begin
             restart_late <= 1'b0;
+            restart_skip <= 3'd0;
             queue_count <= 2'd0;
             queue_last <= 2'b00;
             read_index <= 8'd0;
@@ -498,6 +646,7 @@
             capture_last <= 1'b0;
         end else if (flush) begin
             restart_late <= 1'b0;
+            restart_skip <= 3'd0;
             queue_count <= 2'd0;
             queue_last <= 2'b00;
             read_index <= 8'd0;
@@ -540,11 +689,12 @@
                 ref_count <= run_count + 8'd1;
             end
 
+            restart_skip <= back_move ? back_count : 3'd0;
             if (restart_late) begin
                 read_out <= 2'b00;
                 capture_valid <= 1'b0;
-                read_index <= head_index;
-                credits <= READ_CREDITS;
+                read_index <= head_index + {5'd0, restart_skip};
+                credits <= READ_CREDITS - restart_skip + drop_count;
                 queue_count <= 2'd0;
             end else begin
                 read_out <= list_enable & ~list_write;
@@ -581,7 +731,7 @@
             end
         end
         if (list_store) begin
-            list_write_data <= {run_end, column, run_region_now};
+            list_write_data <= {end_now, column, run_region_now};
         end
         if (take & !queue_empty) begin
             queue_entry[0] <= (queue_count == 2'd2) ? queue_entry[1] : capture_data;
@@ -631,7 +781,7 @@
     endgenerate
 
     // Output queue of two runs
-    wire [21:0] run_word = emit_fill ? {1'b1, 1'b1, 8'd0, 12'd0} : {row_finish, row_empty, run_region_now, column};
+    wire [33:0] run_word = emit_fill ? {ROW_END, 1'b1, 1'b1, 8'd0, 12'd0} : {end_now, row_finish, row_empty, run_region_now, column};
     wire        run_push = emit_code | emit_fill;
     wire        run_taken = out_head_valid & run_ready;
 
@@ -663,6 +813,7 @@
     assign run_region = out_head[19:12];
     assign run_first = out_head[20];
     assign run_last = out_head[21];
+    assign run_end = out_head[33:22];
     assign error_event = error_pulse;
     assign idle = idle_flag;
 
diff -ruN a/rtl/run_editor.v b/rtl/run_editor.v
--- a/rtl/run_editor.v	2026-12-23 22:39:00.714494654 +0000
+++ b/rtl/run_editor.v	2026-12-23 22:39:00.721703351 +0000
@@ -10,6 +10,7 @@
     input              in_valid,
     output reg         in_ready,
     input      [11:0]  in_start,
+    input      [11:0]  in_end,
     input      [7:0]   in_region,
     input              in_first,
     input              in_last,
@@ -17,6 +18,7 @@
     output reg         out_valid,
     input              out_ready,
     output     [11:0]  out_start,
+    output     [11:0]  out_end,
     output     [7:0]   out_region,
     output             out_first,
     output             out_last,
@@ -27,7 +29,7 @@
     reg        write_slot;
     reg        read_slot;
     reg [1:0]  held;
-    wire [21:0] slot_data [0:1];
+    wire [33:0] slot_data [0:1];
 
     wire take = in_valid && in_ready;
     wire move = (held != 2'd0) && (!out_valid || out_ready);
@@ -37,7 +39,7 @@
         for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
             localparam POSITION = slot;
             wire slot_clk;
-            reg [21:0] data;
+            reg [33:0] data;
 
             clock_gate u_gate (
                 .clk         (clk),
@@ -47,18 +49,19 @@
             );
 
             always @(posedge slot_clk) begin
-                data <= {in_last, in_first, in_region, in_start};
+                data <= {in_end, in_last, in_first, in_region, in_start};
             end
 
             assign slot_data[slot] = data;
         end
     endgenerate
 
-    wire [21:0] head = slot_data[read_slot];
+    wire [33:0] head = slot_data[read_slot];
     wire [11:0] head_start = head[11:0];
     wire [7:0] head_region = head[19:12];
     wire head_first = head[20];
     wire head_last = head[21];
+    wire [11:0] head_end = head[33:22];
 
     wire [1:0] held_next = held + {1'b0, take} - {1'b0, move};
 
@@ -99,7 +102,7 @@
 
     // Output register
     wire output_clk;
-    reg [21:0] edited;
+    reg [33:0] edited;
 
     clock_gate u_output_gate (
         .clk         (clk),
@@ -109,13 +112,14 @@
     );
 
     always @(posedge output_clk) begin
-        edited <= {head_last, head_first, hit ? replacement : head_region, head_start};
+        edited <= {head_end, head_last, head_first, hit ? replacement : head_region, head_start};
     end
 
     assign out_start = edited[11:0];
     assign out_region = edited[19:12];
     assign out_first = edited[20];
     assign out_last = edited[21];
+    assign out_end = edited[33:22];
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
diff -ruN a/rtl/run_fifo.v b/rtl/run_fifo.v
--- a/rtl/run_fifo.v	2026-12-23 22:39:00.714563243 +0000
+++ b/rtl/run_fifo.v	2026-12-23 22:39:00.721901002 +0000
@@ -6,6 +6,8 @@
 // group is found when the row's shift arrives, whatever the shift. When a row
 // ends, its trailing runs are dropped by a jump to the next row's first entry,
 // or, if that row has not arrived, by discarding writes up to the next first run.
+// The end of the newest stored run goes to the expander, which resolves that run
+// up to its end before the run after it arrives.
 module run_fifo #(
     parameter EDGES_PER_CYCLE = 4
 ) (
@@ -16,6 +18,7 @@
     input                                in_valid,
     output reg                           in_ready,
     input  [11:0]                        in_start,
+    input  [11:0]                        in_end,
     input  [7:0]                         in_region,
     input                                in_first,
     input                                in_last,
@@ -24,6 +27,7 @@
     output [EDGES_PER_CYCLE+1:0]         view_head,
     output [EDGES_PER_CYCLE+1:0]         view_member,
     output [EDGES_PER_CYCLE+1:0]         view_known,
+    output reg [11:0]                    tail_end,
     output                               next_ready,
     input                                shift_valid,
     input  [4:0]                         shift_base,
@@ -206,7 +210,7 @@
     reg        complete_next [0:1];
 
     wire [15:0] lead_bit = (in_start < 12'd16) ? (16'd1 << in_start[3:0]) : 16'd0;
-    wire row_is_ready = in_last || (in_start >= 12'd24);
+    wire row_is_ready = in_last || (in_end >= 12'd24);
 
     reg [1:0]  queued_written;
     reg        complete_written [0:1];
@@ -407,8 +411,12 @@
         end
     end
 
-    // Row pointers and masks carry no reset because queued qualifies them
+    // Row pointers and masks carry no reset because queued qualifies them,
+    // and the tail end none because fill does
     always @(posedge clk) begin
+        if (store) begin
+            tail_end <= in_end;
+        end
         first_pointer[0] <= first_pointer_next[0];
         first_pointer[1] <= first_pointer_next[1];
         lead_mask[0] <= lead_mask_next[0];
