Revision A with run ends, trial: besides the entry behind the window head, the
row decoder keeps the two reference entries that it passed one at a time
before it. An H code whose new a0 lies left of the entry behind the head is
looked up there in the next cycle, and the covering entry and the ones after
it go back into the window, where the reference walk used to restart 32
entries back and read them again. The reader then continues after the entries
that the window took back.

--- a/rtl/row_decoder.v
+++ b/rtl/row_decoder.v
@@ -5,6 +5,9 @@
 // reference run at the window head, and an H code seeks the run that covers its new a0 by comparing
 // the window ends with it, so that H codes never wait for the reference. Each run leaves with its
 // end, so that the expander can resolve a run while the next code still waits for the reference.
+// The last entries passed one at a time stay in a short history, so that an H code that lands
+// behind the window after V codes finds its run there in one cycle rather than by reading the
+// list again.
 module row_decoder (
     input         clk,
     input         rst_n,
@@ -28,6 +31,7 @@
 
     localparam [11:0] ROW_END = 12'd2064;
     localparam [2:0]  READ_CREDITS = 3'd6;
+    localparam integer HISTORY = 2;
 
     // A list entry is {end, start, region}; the end of a run is the start of the next. The window
     // keeps {end, region} only, and the start of the entry behind its head.
@@ -77,8 +81,15 @@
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
@@ -109,7 +120,7 @@
     // Stall conditions
     wire out_room = !out_tail_valid;
     wire v_ready = exact ? (window_valid[0] | behind_last) : aligned;
-    wire code_turn = code_valid & out_room & !filling;
+    wire code_turn = code_valid & out_room & !filling & !back_seek;
     wire take_code = code_turn & !(code_is_v & !row_complete & !v_ready);
 
     assign code_pop = take_code;
@@ -207,7 +218,7 @@
             passed = {3'b000, window_valid[0] & !use_behind};
         else if (do_h)
             passed = h_behind ? 4'b0000 : h_passed;
-        else if (!exact)
+        else if (!exact & !back_seek)
             passed = seek_passed;
         else
             passed = 4'b0000;
@@ -281,13 +292,27 @@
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
 
@@ -300,13 +325,100 @@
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
@@ -387,6 +499,8 @@
             head_step <= 3'd0;
             head_first <= 1'b1;
             behind_start_known <= 1'b0;
+            history_valid <= {HISTORY{1'b0}};
+            back_seek <= 1'b0;
         end else if (flush | end_blank) begin
             window_valid <= 4'b0001;
             window_last <= 4'b0001;
@@ -399,6 +513,8 @@
             head_step <= 3'd0;
             head_first <= 1'b1;
             behind_start_known <= 1'b0;
+            history_valid <= {HISTORY{1'b0}};
+            back_seek <= 1'b0;
         end else if (row_finish) begin
             window_valid <= 4'b0000;
             behind_valid <= 1'b0;
@@ -410,6 +526,8 @@
             head_step <= 3'd0;
             head_first <= 1'b1;
             behind_start_known <= 1'b0;
+            history_valid <= {HISTORY{1'b0}};
+            back_seek <= 1'b0;
         end else if (restart_far) begin
             window_valid <= 4'b0000;
             behind_valid <= 1'b0;
@@ -421,7 +539,25 @@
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
@@ -433,6 +569,7 @@
                 behind_last <= dropped_last;
                 behind_start_known <= !drop[1] | behind_valid | head_first;
                 head_first <= 1'b0;
+                history_valid <= shifted_history_valid;
             end
             head_base <= head_index;
             head_step <= drop_count;
@@ -442,8 +579,8 @@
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
@@ -461,6 +598,8 @@
             head_entry <= BLANK_ENTRY;
         end else if (flush | end_blank) begin
             head_entry <= BLANK_ENTRY;
+        end else if (back_move) begin
+            head_entry <= back_window[0];
         end else begin
             head_entry <= fill_slot[0] ? offer_entry : shifted_entry[0];
         end
@@ -470,11 +609,17 @@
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
 
@@ -484,6 +629,7 @@
 
         if (!rst_n) begin
             restart_late <= 1'b0;
+            restart_skip <= 3'd0;
             queue_count <= 2'd0;
             queue_last <= 2'b00;
             read_index <= 8'd0;
@@ -500,6 +646,7 @@
             capture_last <= 1'b0;
         end else if (flush) begin
             restart_late <= 1'b0;
+            restart_skip <= 3'd0;
             queue_count <= 2'd0;
             queue_last <= 2'b00;
             read_index <= 8'd0;
@@ -542,11 +689,12 @@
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
