Attempt at the walk after a burst (run mend-02), not built by any target: the
probes start in the cycle of the H code that passes the window, and after a jump
past probed blocks the first read of the block is issued in the restart cycle.
It applies after eco/burst_start.patch. Simulation only: H(a0), V(0) at a0 = 109
to 133 after a burst took 258 cycles for 256 beats, against 260.
--- a/rtl/row_decoder.v
+++ b/rtl/row_decoder.v
@@ -109,6 +109,7 @@
     reg        capture_last;
     reg        head_asked;
     reg        head_ready;
+    reg        jump_late;
     wire [39:0] capture_bus;
 
     // Output queue
@@ -341,7 +342,7 @@
     // Probes start at a far restart, or in the cycle after an H code that passed every entry in
     // the window (aligned stays low), once the last probes have drained
     wire probe_drained = restart_late | !(issue_probe | read_out_probe | capture_probe);
-    wire probe_start = h_taken & h_far & !aligned & !probing & probe_drained;
+    wire probe_start = do_h & !row_finish & h_far_now & !h_behind & !shifted_valid[0] & !probing & probe_drained;
 
     // Reference restarts: a new row, a blank reference, an H code far behind the head, or a jump
     // past probed blocks
@@ -359,6 +360,7 @@
     // with no write, once it is final. When the row finishes, the new reference starts with it,
     // and the reads go on from entry 1.
     wire head_ask = in_row & !head_asked & !list_store & (run_count != 8'd0);
+    wire jump_early = restart_late & jump_late & (head_index != ref_count);
 
     // Row and code state
     always @(posedge clk or negedge rst_n) begin
@@ -556,6 +558,7 @@
             capture_last <= 1'b0;
             head_asked <= 1'b0;
             head_ready <= 1'b0;
+            jump_late <= 1'b0;
         end else if (flush) begin
             restart_late <= 1'b0;
             h_taken <= 1'b0;
@@ -581,6 +584,7 @@
             capture_last <= 1'b0;
             head_asked <= 1'b0;
             head_ready <= 1'b0;
+            jump_late <= 1'b0;
         end else begin
             restart_late <= restart;
             h_taken <= do_h & !row_finish;
@@ -607,7 +611,8 @@
                 head_asked <= 1'b1;
             end
             head_ready <= row_finish & head_asked;
-            issue_last <= read_index == ref_count - 8'd1;
+            jump_late <= probe_jump & !row_finish & !end_blank;
+            issue_last <= (restart_late ? head_index : read_index) == ref_count - 8'd1;
 
             // Each list's port: the current list takes the row's runs, the reference is read
             for (i = 0; i < 2; i = i + 1) begin
@@ -616,7 +621,7 @@
                 if (list_store & (ref_select != i[0])) begin
                     list_enable[i] <= 1'b1;
                     list_write[i] <= 1'b1;
-                end else if ((read_issue | probe_issue) & (ref_select == i[0])) begin
+                end else if ((read_issue | probe_issue | jump_early) & (ref_select == i[0])) begin
                     list_enable[i] <= 1'b1;
                 end else if (head_ask & (ref_select != i[0])) begin
                     list_enable[i] <= 1'b1;
@@ -635,8 +640,8 @@
             if (restart_late) begin
                 read_out <= 2'b00;
                 capture_valid <= head_ready;
-                read_index <= head_index | {7'd0, head_ready};
-                credits <= READ_CREDITS - {2'd0, head_ready};
+                read_index <= head_index | {7'd0, head_ready | jump_early};
+                credits <= READ_CREDITS - {2'd0, head_ready | jump_early};
                 queue_count <= 2'd0;
                 issue_probe <= 1'b0;
                 read_out_probe <= 1'b0;
@@ -679,7 +684,7 @@
             if (ref_select != i[0]) begin
                 list_address[i] <= list_store ? run_count : 8'd0;
             end else begin
-                list_address[i] <= read_index | {5'd0, {3{probing}}};
+                list_address[i] <= restart_late ? head_index : (read_index | {5'd0, {3{probing}}});
             end
         end
         if (list_store) begin
