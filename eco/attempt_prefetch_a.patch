Revision A with run ends, trial: the row decoder keeps the first three entries
of the row that it writes in registers, as {end, region} like the window. When
the row finishes and the lists swap, the window takes them at once as the head
of the next row's reference, and the reader starts after them, so that up to
three V codes at the start of the next row wait for no read of the list. The
entry of the code that finishes the row is left to the reader.

--- a/rtl/row_decoder.v
+++ b/rtl/row_decoder.v
@@ -5,6 +5,8 @@
 // reference run at the window head, and an H code seeks the run that covers its new a0 by comparing
 // the window ends with it, so that H codes never wait for the reference. Each run leaves with its
 // end, so that the expander can resolve a run while the next code still waits for the reference.
+// The first entries of each row are also kept in registers, and the window takes them when the
+// lists swap, so that V codes at the start of the next row need not wait for the first reads.
 module row_decoder (
     input         clk,
     input         rst_n,
@@ -28,6 +30,7 @@
 
     localparam [11:0] ROW_END = 12'd2064;
     localparam [2:0]  READ_CREDITS = 3'd6;
+    localparam [1:0]  FIRST_ENTRIES = 2'd3;
 
     // A list entry is {end, start, region}; the end of a run is the start of the next. The window
     // keeps {end, region} only, and the start of the entry behind its head.
@@ -77,8 +80,12 @@
     reg [7:0]  head_base;
     reg [2:0]  head_step;
 
+    // First entries of the row being written
+    reg [19:0] first_entry [0:FIRST_ENTRIES-1];
+
     // Prefetch queue and reader
     reg        restart_late;
+    reg [1:0]  restart_skip;
     reg [19:0] queue_entry [0:1];
     reg [1:0]  queue_count;
     reg [1:0]  queue_last;
@@ -300,6 +307,21 @@
         end
     end
 
+    // Entries of the finishing row that the window takes at the swap. The entry of the row's last
+    // code is left to the reader, so that the swap adds no path from the code checks.
+    reg [3:0] first_valid;
+
+    always @(*) begin : first_window
+        integer k;
+
+        first_valid = 4'b0000;
+        for (k = 0; k < FIRST_ENTRIES; k = k + 1) begin
+            first_valid[k] = run_count > k[7:0];
+        end
+    end
+
+    wire [1:0] first_count = (run_count < {6'd0, FIRST_ENTRIES}) ? run_count[1:0] : FIRST_ENTRIES;
+
     // Reference restarts: a new row, a blank reference, or an H code far behind the head
     wire restart_far = do_h & h_deep & !row_finish;
     wire restart = row_finish | end_blank | restart_far;
@@ -400,7 +422,8 @@
             head_first <= 1'b1;
             behind_start_known <= 1'b0;
         end else if (row_finish) begin
-            window_valid <= 4'b0000;
+            window_valid <= first_valid;
+            window_last <= 4'b0000;
             behind_valid <= 1'b0;
             behind_last <= 1'b0;
             exact <= 1'b1;
@@ -461,6 +484,8 @@
             head_entry <= BLANK_ENTRY;
         end else if (flush | end_blank) begin
             head_entry <= BLANK_ENTRY;
+        end else if (row_finish) begin
+            head_entry <= first_entry[0];
         end else begin
             head_entry <= fill_slot[0] ? offer_entry : shifted_entry[0];
         end
@@ -470,7 +495,11 @@
         integer i;
 
         for (i = 1; i < 4; i = i + 1) begin
-            next_entry[i] <= fill_slot[i] ? offer_entry : shifted_entry[i];
+            if (row_finish & (i < FIRST_ENTRIES)) begin
+                next_entry[i] <= first_entry[(i < FIRST_ENTRIES) ? i : 0];
+            end else begin
+                next_entry[i] <= fill_slot[i] ? offer_entry : shifted_entry[i];
+            end
         end
         if (!drop[0]) begin
             behind_entry <= dropped_entry;
@@ -484,6 +513,7 @@
 
         if (!rst_n) begin
             restart_late <= 1'b0;
+            restart_skip <= 2'd0;
             queue_count <= 2'd0;
             queue_last <= 2'b00;
             read_index <= 8'd0;
@@ -500,6 +530,7 @@
             capture_last <= 1'b0;
         end else if (flush) begin
             restart_late <= 1'b0;
+            restart_skip <= 2'd0;
             queue_count <= 2'd0;
             queue_last <= 2'b00;
             read_index <= 8'd0;
@@ -542,11 +573,13 @@
                 ref_count <= run_count + 8'd1;
             end
 
+            // After a swap the reader starts past the entries that the window took
+            restart_skip <= (row_finish & !end_blank) ? first_count : 2'd0;
             if (restart_late) begin
                 read_out <= 2'b00;
                 capture_valid <= 1'b0;
-                read_index <= head_index;
-                credits <= READ_CREDITS;
+                read_index <= head_index + {6'd0, restart_skip};
+                credits <= READ_CREDITS - {1'b0, restart_skip} + drop_count;
                 queue_count <= 2'd0;
             end else begin
                 read_out <= list_enable & ~list_write;
@@ -585,6 +618,11 @@
         if (list_store) begin
             list_write_data <= {end_now, column, run_region_now};
         end
+        for (i = 0; i < FIRST_ENTRIES; i = i + 1) begin
+            if (list_store & (run_count == i[7:0])) begin
+                first_entry[i] <= {end_now, run_region_now};
+            end
+        end
         if (take & !queue_empty) begin
             queue_entry[0] <= (queue_count == 2'd2) ? queue_entry[1] : capture_data;
             queue_entry[1] <= capture_data;
