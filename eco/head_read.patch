Row decoder: the next row's reference after the head read. The head read of
the list being written reaches that list's capture register through a restart
in the cycle after it: a restart drops only reads of the reference, and a
probe jump is the one restart that can come with no store. A blank reference,
which an END can make as it finishes the row, takes no head entry, so the
finished row's entry 0 no longer follows the blank entry.
--- a/rtl/row_decoder.v
+++ b/rtl/row_decoder.v
@@ -357,8 +357,11 @@
 
     // Entry 0 of the list being written is read into that list's capture register in a cycle
     // with no write, once it is final. When the row finishes, the new reference starts with it,
-    // and the reads go on from entry 1.
+    // and the reads go on from entry 1. A restart in the cycle after the read drops only reads
+    // of the reference, so the read reaches the capture register. A blank reference, which an
+    // END can make as it finishes the row, has no entries and takes no head entry.
     wire head_ask = in_row & !head_asked & !list_store & (run_count != 8'd0);
+    wire head_taken = head_ready & (ref_count != 8'd0);
 
     // Row and code state
     always @(posedge clk or negedge rst_n) begin
@@ -633,10 +636,10 @@
             end
 
             if (restart_late) begin
-                read_out <= 2'b00;
-                capture_valid <= head_ready;
-                read_index <= head_index | {7'd0, head_ready};
-                credits <= READ_CREDITS - {2'd0, head_ready};
+                read_out <= list_enable & ~list_write & (ref_select ? 2'b01 : 2'b10);
+                capture_valid <= head_taken;
+                read_index <= head_index | {7'd0, head_taken};
+                credits <= READ_CREDITS - {2'd0, head_taken};
                 queue_count <= 2'd0;
                 issue_probe <= 1'b0;
                 read_out_probe <= 1'b0;
