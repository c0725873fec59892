Run FIFO and expander: a lane's ready flag for the offset handshake counts the
run stored in the same cycle, so that after a row that ends in a burst at the
k + 32 limit the next row's shift arrives by the last group of the row before,
and the row starts in the cycle after its last beat.
--- a/rtl/expander.v
+++ b/rtl/expander.v
@@ -26,6 +26,7 @@
     input  [EDGES_PER_CYCLE+1:0]         view_known,
     input  [11:0]                        tail_end,
     input                                next_ready,
+    input                                next_ready_early,
     output [3:0]                         pop_count,
     output                               row_start,
     output                               row_end,
@@ -206,7 +207,7 @@
                 pending <= 1'b0;
             end
 
-            lane_ready <= next_ready && !pending && !shift_valid;
+            lane_ready <= next_ready_early && !pending && !shift_valid;
             idle <= !(start_now || (active && !last_group)) && !(shift_valid || (pending && !start_now));
         end
     end
--- a/rtl/pixel_pipeline.v
+++ b/rtl/pixel_pipeline.v
@@ -120,6 +120,7 @@
             wire [EDGES+1:0]        view_known;
             wire [11:0]             tail_end;
             wire                    next_ready;
+            wire                    next_ready_early;
             wire [3:0]              pop_count;
             wire                    row_start;
             wire                    row_end;
@@ -145,6 +146,7 @@
                 .view_known  (view_known),
                 .tail_end    (tail_end),
                 .next_ready  (next_ready),
+                .next_ready_early (next_ready_early),
                 .shift_valid (shift_valid),
                 .shift_base  (shift_base),
                 .pop_count   (pop_count),
@@ -171,6 +173,7 @@
                 .view_known       (view_known),
                 .tail_end         (tail_end),
                 .next_ready       (next_ready),
+                .next_ready_early (next_ready_early),
                 .pop_count        (pop_count),
                 .row_start        (row_start),
                 .row_end          (row_end),
--- a/rtl/run_fifo.v
+++ b/rtl/run_fifo.v
@@ -29,6 +29,7 @@
     output [EDGES_PER_CYCLE+1:0]         view_known,
     output reg [11:0]                    tail_end,
     output                               next_ready,
+    output                               next_ready_early,
     input                                shift_valid,
     input  [4:0]                         shift_base,
     input  [3:0]                         pop_count,
@@ -214,6 +215,7 @@
 
     reg [1:0]  queued_written;
     reg        complete_written [0:1];
+    reg        ready_written;
 
     always @* begin
         queued_next = queued;
@@ -255,6 +257,7 @@
         queued_written = queued_next;
         complete_written[0] = complete_next[0];
         complete_written[1] = complete_next[1];
+        ready_written = ready_next[0];
 
         if (row_start) begin
             queued_next = queued_next - 2'd1;
@@ -267,6 +270,13 @@
 
     assign next_ready = (queued != 2'd0) && ready[0];
 
+    // next_ready with this cycle's store counted, for the offset handshake
+    // alone. After a row that ends in a burst the next row's first run is
+    // stored only five cycles before the last group, and through next_ready
+    // the row's shift took six. A row start in this cycle is left out,
+    // because the expander's pending shift masks lane_ready then.
+    assign next_ready_early = (queued_written != 2'd0) && ready_written;
+
     // Run covering the column left of the first group, found when the
     // row's shift arrives. The next row cannot start or leave the queue
     // before then, because the lane has no shift for it.
