Row decoder: the next row's reference after the head read. The head read of
the list being written reaches that list's capture register through a restart
in the cycle after it: a restart drops only reads of the reference, and a
probe jump is the one restart that can come with no store. An END that
finishes the row and blanks the reference in one cycle no longer queues the
finished row's entry 0 behind the blank entry.
--- a/rtl/row_decoder.v
+++ b/rtl/row_decoder.v
@@ -357,7 +357,9 @@
 
     // Entry 0 of the list being written is read into that list's capture register in a cycle
     // with no write, once it is final. When the row finishes, the new reference starts with it,
-    // and the reads go on from entry 1.
+    // and the reads go on from entry 1. A restart in the cycle after the read drops only reads
+    // of the reference, so the read reaches the capture register; an END that blanks the
+    // reference as it finishes the row leaves the entry out.
     wire head_ask = in_row & !head_asked & !list_store & (run_count != 8'd0);
 
     // Row and code state
@@ -606,7 +608,7 @@
             end else if (head_ask) begin
                 head_asked <= 1'b1;
             end
-            head_ready <= row_finish & head_asked;
+            head_ready <= row_finish & head_asked & !end_blank;
             issue_last <= read_index == ref_count - 8'd1;
 
             // Each list's port: the current list takes the row's runs, the reference is read
@@ -633,7 +635,7 @@
             end
 
             if (restart_late) begin
-                read_out <= 2'b00;
+                read_out <= list_enable & ~list_write & (ref_select ? 2'b01 : 2'b10);
                 capture_valid <= head_ready;
                 read_index <= head_index | {7'd0, head_ready};
                 credits <= READ_CREDITS - {2'd0, head_ready};
