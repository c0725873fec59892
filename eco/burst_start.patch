Row decoder, run FIFO and expander: a row after a burst at the k + 32 limit
starts in the cycle after the row before. The decoder reads the first entry
of the list it writes back into that list's capture register during the row,
so the next row's reference starts with it and a V code first waits two
cycles, not six. The offset handshake counts a row as ready once its ready
run enters the run editor, two cycles before it is stored, and the lead is
found again in every cycle from the stored runs and the pending shift.
--- a/rtl/expander.v
+++ b/rtl/expander.v
@@ -17,6 +17,7 @@
     input                                scan_en,
     input                                shift_valid,
     input  [4:0]                         shift_base,
+    output reg [4:0]                     pending_base,
     output reg                           lane_ready,
     input  [23:0]                        window,
     input  [(EDGES_PER_CYCLE+2)*8-1:0]   view_region,
@@ -48,7 +49,6 @@
     reg [7:0]  group;
     reg [7:0]  done;
     reg        pending;
-    reg [4:0]  pending_base;
 
     // Stripe window, taken at each row start
     wire window_clk;
--- a/rtl/pixel_pipeline.v
+++ b/rtl/pixel_pipeline.v
@@ -121,6 +121,7 @@
             wire [11:0]             tail_end;
             wire                    next_ready;
             wire                    next_ready_early;
+            wire [4:0]              pending_base;
             wire [3:0]              pop_count;
             wire                    row_start;
             wire                    row_end;
@@ -139,6 +140,9 @@
                 .in_region   (edited_region),
                 .in_first    (edited_first),
                 .in_last     (edited_last),
+                .ahead_take  (run_valid[lane] && run_ready[lane]),
+                .ahead_end   (run_end[12 * lane +: 12]),
+                .ahead_last  (run_last[lane]),
                 .view_region (view_region),
                 .view_start  (view_start),
                 .view_head   (view_head),
@@ -149,6 +153,7 @@
                 .next_ready_early (next_ready_early),
                 .shift_valid (shift_valid),
                 .shift_base  (shift_base),
+                .pending_base (pending_base),
                 .pop_count   (pop_count),
                 .row_start   (row_start),
                 .row_end     (row_end),
@@ -164,6 +169,7 @@
                 .scan_en          (scan_en),
                 .shift_valid      (shift_valid),
                 .shift_base       (shift_base),
+                .pending_base     (pending_base),
                 .lane_ready       (lane_ready[lane]),
                 .window           (windows[24 * lane +: 24]),
                 .view_region      (view_region),
--- a/rtl/row_decoder.v
+++ b/rtl/row_decoder.v
@@ -7,6 +7,8 @@
 // end, so that the expander can resolve a run while the next code still waits for the reference.
 // After an H code that lands far past the window, or a restart far behind the head, the reader
 // first probes every eighth entry ahead and skips the blocks of eight that end at or left of a0.
+// The first entry of the list being written is read back while the row is decoded, so that the
+// next row's reference starts with it.
 module row_decoder (
     input         clk,
     input         rst_n,
@@ -105,6 +107,8 @@
     reg        capture_valid;
     reg        capture_select;
     reg        capture_last;
+    reg        head_asked;
+    reg        head_ready;
     wire [39:0] capture_bus;
 
     // Output queue
@@ -351,6 +355,11 @@
     // of their enables; in between no entry is taken and no read is issued.
     wire read_issue = (credits != 3'd0) & (read_index != ref_count) & !restart_late & !probing;
 
+    // Entry 0 of the list being written is read into that list's capture register in a cycle
+    // with no write, once it is final. When the row finishes, the new reference starts with it,
+    // and the reads go on from entry 1.
+    wire head_ask = in_row & !head_asked & !list_store & (run_count != 8'd0);
+
     // Row and code state
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -545,6 +554,8 @@
             capture_valid <= 1'b0;
             capture_select <= 1'b0;
             capture_last <= 1'b0;
+            head_asked <= 1'b0;
+            head_ready <= 1'b0;
         end else if (flush) begin
             restart_late <= 1'b0;
             h_taken <= 1'b0;
@@ -568,6 +579,8 @@
             capture_valid <= 1'b0;
             capture_select <= 1'b0;
             capture_last <= 1'b0;
+            head_asked <= 1'b0;
+            head_ready <= 1'b0;
         end else begin
             restart_late <= restart;
             h_taken <= do_h & !row_finish;
@@ -585,8 +598,15 @@
             end else if (probe_result & !probe_past) begin
                 probe_skip <= 1'b1;
             end
-            capture_select <= read_out[1];
-            capture_last <= read_out_last;
+            // The other list's capture register holds the next reference's first entry
+            capture_select <= ref_select;
+            capture_last <= read_out_last & !head_ready;
+            if (row_finish | end_blank) begin
+                head_asked <= 1'b0;
+            end else if (head_ask) begin
+                head_asked <= 1'b1;
+            end
+            head_ready <= row_finish & head_asked;
             issue_last <= read_index == ref_count - 8'd1;
 
             // Each list's port: the current list takes the row's runs, the reference is read
@@ -598,6 +618,8 @@
                     list_write[i] <= 1'b1;
                 end else if ((read_issue | probe_issue) & (ref_select == i[0])) begin
                     list_enable[i] <= 1'b1;
+                end else if (head_ask & (ref_select != i[0])) begin
+                    list_enable[i] <= 1'b1;
                 end
             end
 
@@ -612,16 +634,16 @@
 
             if (restart_late) begin
                 read_out <= 2'b00;
-                capture_valid <= 1'b0;
-                read_index <= head_index;
-                credits <= READ_CREDITS;
+                capture_valid <= head_ready;
+                read_index <= head_index | {7'd0, head_ready};
+                credits <= READ_CREDITS - {2'd0, head_ready};
                 queue_count <= 2'd0;
                 issue_probe <= 1'b0;
                 read_out_probe <= 1'b0;
                 capture_probe <= 1'b0;
             end else begin
                 read_out <= list_enable & ~list_write;
-                capture_valid <= (read_out != 2'b00) & !read_out_probe;
+                capture_valid <= read_out[ref_select] & !read_out_probe;
                 issue_probe <= probe_issue;
                 read_out_probe <= issue_probe;
                 capture_probe <= read_out_probe;
@@ -654,8 +676,8 @@
         integer i;
 
         for (i = 0; i < 2; i = i + 1) begin
-            if (list_store & (ref_select != i[0])) begin
-                list_address[i] <= run_count;
+            if (ref_select != i[0]) begin
+                list_address[i] <= list_store ? run_count : 8'd0;
             end else begin
                 list_address[i] <= read_index | {5'd0, {3{probing}}};
             end
--- a/rtl/run_fifo.v
+++ b/rtl/run_fifo.v
@@ -22,6 +22,9 @@
     input  [7:0]                         in_region,
     input                                in_first,
     input                                in_last,
+    input                                ahead_take,
+    input  [11:0]                        ahead_end,
+    input                                ahead_last,
     output [(EDGES_PER_CYCLE+2)*8-1:0]   view_region,
     output [(EDGES_PER_CYCLE+2)*12-1:0]  view_start,
     output [EDGES_PER_CYCLE+1:0]         view_head,
@@ -32,6 +35,7 @@
     output                               next_ready_early,
     input                                shift_valid,
     input  [4:0]                         shift_base,
+    input  [4:0]                         pending_base,
     input  [3:0]                         pop_count,
     input                                row_start,
     input                                row_end,
@@ -215,7 +219,6 @@
 
     reg [1:0]  queued_written;
     reg        complete_written [0:1];
-    reg        ready_written;
 
     always @* begin
         queued_next = queued;
@@ -257,7 +260,6 @@
         queued_written = queued_next;
         complete_written[0] = complete_next[0];
         complete_written[1] = complete_next[1];
-        ready_written = ready_next[0];
 
         if (row_start) begin
             queued_next = queued_next - 2'd1;
@@ -270,23 +272,44 @@
 
     assign next_ready = (queued != 2'd0) && ready[0];
 
-    // next_ready with this cycle's store counted, for the offset handshake
-    // alone. After a row that ends in a burst the next row's first run is
-    // stored only five cycles before the last group, and through next_ready
-    // the row's shift took six. A row start in this cycle is left out,
-    // because the expander's pending shift masks lane_ready then.
-    assign next_ready_early = (queued_written != 2'd0) && ready_written;
-
-    // Run covering the column left of the first group, found when the
-    // row's shift arrives. The next row cannot start or leave the queue
-    // before then, because the lane has no shift for it.
-    reg [3:0] lead_count;
+    // Rows whose ready run has entered the lane's run editor and that have not
+    // started, for the offset handshake alone. Such a run is stored two cycles
+    // later, before the row's shift arrives, unless the row before still
+    // fills the FIFO. The lead is therefore found again in every cycle. A row
+    // start in this cycle is left out, because the expander's pending shift
+    // masks lane_ready then.
+    reg [2:0] rows_ahead;
+    reg       ahead_counted;
+    wire      ahead_ready = ahead_take && !ahead_counted && (ahead_last || (ahead_end >= 12'd24));
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            rows_ahead <= 3'd0;
+            ahead_counted <= 1'b0;
+        end else if (flush) begin
+            rows_ahead <= 3'd0;
+            ahead_counted <= 1'b0;
+        end else begin
+            rows_ahead <= rows_ahead + {2'd0, ahead_ready} - {2'd0, row_start};
+            if (ahead_take) begin
+                ahead_counted <= !ahead_last && (ahead_counted || ahead_ready);
+            end
+        end
+    end
+
+    assign next_ready_early = (rows_ahead != 3'd0) || ahead_ready;
+
+    // Run covering the column left of the first group, for the next row's
+    // stored runs and its shift, taken again in every cycle. A row starts only
+    // once its ready run is stored, so the lead is then complete.
+    wire [4:0] lead_base = shift_valid ? shift_base : pending_base;
+    reg  [3:0] lead_count;
     integer column;
 
     always @* begin
         lead_count = 4'd0;
         for (column = 1; column < 16; column = column + 1) begin
-            if (lead_mask[0][column] && (column[4:0] < shift_base)) begin
+            if (lead_mask_next[0][column] && (column[4:0] < lead_base)) begin
                 lead_count = lead_count + 4'd1;
             end
         end
@@ -295,9 +318,7 @@
     reg [3:0] lead;
 
     always @(posedge clk) begin
-        if (shift_valid) begin
-            lead <= lead_count;
-        end
+        lead <= lead_count;
     end
 
     wire [5:0] head_pointer = advance(first_pointer[0], {2'd0, lead});
