Row decoder: after an H code that passes every entry in the reference window and lands
at least 128 columns past its last entry, and after a restart far behind the head, the
reader probes the last entry of each block of eight ahead, one a cycle, and restarts the
walk at the block that holds a0, so that a V code after it waits about n / 8 + 10 cycles
for n entries rather than n. Nearer landings keep the sequential reads.

--- a/rtl/row_decoder.v
+++ b/rtl/row_decoder.v
@@ -5,6 +5,8 @@
 // reference run at the window head, and an H code seeks the run that covers its new a0 by comparing
 // the window ends with it, so that H codes never wait for the reference. Each run leaves with its
 // end, so that the expander can resolve a run while the next code still waits for the reference.
+// After an H code that lands far past the window, or a restart far behind the head, the reader
+// first probes every eighth entry ahead and skips the blocks of eight that end at or left of a0.
 module row_decoder (
     input         clk,
     input         rst_n,
@@ -79,6 +81,13 @@
 
     // Prefetch queue and reader
     reg        restart_late;
+    reg        h_taken;
+    reg        probing;
+    reg        h_far;
+    reg        probe_skip;
+    reg        issue_probe;
+    reg        read_out_probe;
+    reg        capture_probe;
     reg [19:0] queue_entry [0:1];
     reg [1:0]  queue_count;
     reg [1:0]  queue_last;
@@ -177,6 +186,13 @@
     wire [11:0] end_now = row_finish ? ROW_END : code_end;
     wire [7:0]  run_region_now = fault_finish ? 8'd0 : code_region_now;
 
+    // Far H: the new a0 lies at least 128 columns past the end of the window's last entry. Nearer
+    // landings are left to the sequential reads, which probes would only hold up.
+    wire [11:0] window_tail_end = window_valid[3] ? window_entry[3][19:8] : window_valid[2] ? window_entry[2][19:8] :
+                                  window_valid[1] ? window_entry[1][19:8] : window_entry[0][19:8];
+    wire [13:0] far_margin = {2'b00, column} + {2'b00, code_length} - {2'b00, window_tail_end} - 14'd128;
+    wire        h_far_now = !window_valid[0] | !far_margin[13];
+
     // H seek compares: window entries that end at or left of the new a0 are passed
     reg [3:0] h_passed;
     reg [3:0] seek_passed;
@@ -300,16 +316,40 @@
         end
     end
 
-    // Reference restarts: a new row, a blank reference, or an H code far behind the head
+    // Probes read the last entry of each block of eight from read_index on, one a cycle, while
+    // the sequential reads wait. read_index steps a block a probe and keeps its low bits, and the
+    // probes still in flight are counted back off it when they stop. The first probe that ends
+    // right of a0 stops them. If an earlier one ended at or left of a0, the walk restarts at the
+    // block after that one, and otherwise the reads go on where they paused. A V code taken
+    // meanwhile (exact) found its run in the window, so the reads go on as well.
+    wire probe_room = read_index[7:3] < ref_count[7:3];
+    wire probe_issue = probing & !restart_late & probe_room;
+    wire probe_result = probing & !restart_late & capture_probe;
+    wire probe_past = capture_data[19:8] > column;
+    wire probe_idle = !probe_room & !issue_probe & !read_out_probe & !capture_probe;
+    wire probe_stop = probing & !restart_late & (exact | (probe_result & probe_past) | probe_idle);
+    wire probe_jump = probe_stop & probe_skip & !exact;
+    wire [1:0] probe_back = {1'b0, issue_probe} + {1'b0, read_out_probe} + {1'b0, capture_probe};
+    wire [4:0] probe_block = read_index[7:3] - {3'd0, probe_back};
+    wire [3:0] read_low = {1'b0, read_index[2:0]} + {3'd0, read_issue};
+    wire [4:0] read_block = read_index[7:3] + {4'd0, read_low[3] | probe_issue};
+
+    // Probes start at a far restart, or in the cycle after an H code that passed every entry in
+    // the window (aligned stays low), once the last probes have drained
+    wire probe_drained = restart_late | !(issue_probe | read_out_probe | capture_probe);
+    wire probe_start = h_taken & h_far & !aligned & !probing & probe_drained;
+
+    // Reference restarts: a new row, a blank reference, an H code far behind the head, or a jump
+    // past probed blocks
     wire restart_far = do_h & h_deep & !row_finish;
-    wire restart = row_finish | end_blank | restart_far;
+    wire restart = row_finish | end_blank | restart_far | probe_jump;
     // The head index is kept as a base and the last step, so that no adder follows the drop count
     wire [7:0] head_index = head_base + {5'd0, head_step};
     wire [7:0] far_index = (head_index > 8'd32) ? head_index - 8'd32 : 8'd0;
 
     // The reader and the queue are cleared one cycle after a restart, to keep the code checks out
     // of their enables; in between no entry is taken and no read is issued.
-    wire read_issue = (credits != 3'd0) & (read_index != ref_count) & !restart_late;
+    wire read_issue = (credits != 3'd0) & (read_index != ref_count) & !restart_late & !probing;
 
     // Row and code state
     always @(posedge clk or negedge rst_n) begin
@@ -410,16 +450,16 @@
             head_step <= 3'd0;
             head_first <= 1'b1;
             behind_start_known <= 1'b0;
-        end else if (restart_far) begin
+        end else if (restart_far | probe_jump) begin
             window_valid <= 4'b0000;
             behind_valid <= 1'b0;
             behind_last <= 1'b0;
             exact <= 1'b0;
             aligned <= 1'b0;
             use_behind <= 1'b0;
-            head_base <= far_index;
+            head_base <= probe_jump ? {probe_block, 3'd0} : far_index;
             head_step <= 3'd0;
-            head_first <= far_index == 8'd0;
+            head_first <= !probe_jump & (far_index == 8'd0);
             behind_start_known <= 1'b0;
         end else begin
             window_valid <= shifted_valid | fill_slot;
@@ -484,6 +524,13 @@
 
         if (!rst_n) begin
             restart_late <= 1'b0;
+            h_taken <= 1'b0;
+            h_far <= 1'b0;
+            probing <= 1'b0;
+            probe_skip <= 1'b0;
+            issue_probe <= 1'b0;
+            read_out_probe <= 1'b0;
+            capture_probe <= 1'b0;
             queue_count <= 2'd0;
             queue_last <= 2'b00;
             read_index <= 8'd0;
@@ -500,6 +547,13 @@
             capture_last <= 1'b0;
         end else if (flush) begin
             restart_late <= 1'b0;
+            h_taken <= 1'b0;
+            h_far <= 1'b0;
+            probing <= 1'b0;
+            probe_skip <= 1'b0;
+            issue_probe <= 1'b0;
+            read_out_probe <= 1'b0;
+            capture_probe <= 1'b0;
             queue_count <= 2'd0;
             queue_last <= 2'b00;
             read_index <= 8'd0;
@@ -516,7 +570,21 @@
             capture_last <= 1'b0;
         end else begin
             restart_late <= restart;
+            h_taken <= do_h & !row_finish;
+            h_far <= h_far_now;
             read_out_last <= issue_last;
+            if (restart) begin
+                probing <= restart_far;
+            end else if (probe_stop) begin
+                probing <= 1'b0;
+            end else if (probe_start) begin
+                probing <= 1'b1;
+            end
+            if (restart | probe_stop) begin
+                probe_skip <= 1'b0;
+            end else if (probe_result & !probe_past) begin
+                probe_skip <= 1'b1;
+            end
             capture_select <= read_out[1];
             capture_last <= read_out_last;
             issue_last <= read_index == ref_count - 8'd1;
@@ -528,7 +596,7 @@
                 if (list_store & (ref_select != i[0])) begin
                     list_enable[i] <= 1'b1;
                     list_write[i] <= 1'b1;
-                end else if (read_issue & (ref_select == i[0])) begin
+                end else if ((read_issue | probe_issue) & (ref_select == i[0])) begin
                     list_enable[i] <= 1'b1;
                 end
             end
@@ -548,10 +616,20 @@
                 read_index <= head_index;
                 credits <= READ_CREDITS;
                 queue_count <= 2'd0;
+                issue_probe <= 1'b0;
+                read_out_probe <= 1'b0;
+                capture_probe <= 1'b0;
             end else begin
                 read_out <= list_enable & ~list_write;
-                capture_valid <= read_out != 2'b00;
-                read_index <= read_index + {7'd0, read_issue};
+                capture_valid <= (read_out != 2'b00) & !read_out_probe;
+                issue_probe <= probe_issue;
+                read_out_probe <= issue_probe;
+                capture_probe <= read_out_probe;
+                if (probe_stop & !probe_jump) begin
+                    read_index <= {probe_block, read_index[2:0]};
+                end else begin
+                    read_index <= {read_block, read_low[2:0]};
+                end
                 credits <= credits - {2'd0, read_issue} + drop_count;
                 if (take & !queue_empty) begin
                     if (capture_valid) begin
@@ -579,7 +657,7 @@
             if (list_store & (ref_select != i[0])) begin
                 list_address[i] <= run_count;
             end else begin
-                list_address[i] <= read_index;
+                list_address[i] <= read_index | {5'd0, {3{probing}}};
             end
         end
         if (list_store) begin
