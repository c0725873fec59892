The run ends of eco/a_full_rate.patch on stepping B1's RTL, after eco/b1.patch, whose
change to care_area_decompressor.v moves one hunk by a line.
--- a/rtl/care_area_decompressor.v
+++ b/rtl/care_area_decompressor.v
@@ -146,6 +146,7 @@
     wire [3:0]  run_valid;
     wire [3:0]  run_ready;
     wire [47:0] run_start;
+    wire [47:0] run_end;
     wire [31:0] run_region;
     wire [3:0]  run_first;
     wire [3:0]  run_last;
@@ -185,6 +186,7 @@
                 .run_valid   (run_valid[lane]),
                 .run_ready   (run_ready[lane]),
                 .run_start   (run_start[12 * lane +: 12]),
+                .run_end     (run_end[12 * lane +: 12]),
                 .run_region  (run_region[8 * lane +: 8]),
                 .run_first   (run_first[lane]),
                 .run_last    (run_last[lane]),
@@ -273,6 +275,7 @@
         .run_valid    (run_valid),
         .run_ready    (run_ready),
         .run_start    (run_start),
+        .run_end      (run_end),
         .run_region   (run_region),
         .run_first    (run_first),
         .run_last     (run_last),
--- a/rtl/expander.v
+++ b/rtl/expander.v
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
--- a/rtl/pixel_pipeline.v
+++ b/rtl/pixel_pipeline.v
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
--- a/rtl/row_decoder.v
+++ b/rtl/row_decoder.v
@@ -3,7 +3,8 @@
 // streams from one run list SRAM through a prefetch queue into a four-entry window, while the row's
 // own runs go to the other list; the lists swap when a row completes. A V code continues the
 // reference run at the window head, and an H code seeks the run that covers its new a0 by comparing
-// the window ends with it, so that H codes never wait for the reference.
+// the window ends with it, so that H codes never wait for the reference. Each run leaves with its
+// end, so that the expander can resolve a run while the next code still waits for the reference.
 module row_decoder (
     input         clk,
     input         rst_n,
@@ -17,6 +18,7 @@
     output        run_valid,
     input         run_ready,
     output [11:0] run_start,
+    output [11:0] run_end,
     output [7:0]  run_region,
     output        run_first,
     output        run_last,
@@ -97,8 +99,8 @@
     wire [39:0] capture_bus;
 
     // Output queue
-    reg [21:0] out_head;
-    reg [21:0] out_tail;
+    reg [33:0] out_head;
+    reg [33:0] out_tail;
     reg        out_head_valid;
     reg        out_tail_valid;
     reg        error_pulse;
@@ -172,7 +174,7 @@
     // only override them
     wire [11:0] code_end = do_v ? v_sum : h_sum;
     wire [7:0]  code_region_now = do_v ? v_region : (do_h ? code_region : 8'd0);
-    wire [11:0] run_end = row_finish ? ROW_END : code_end;
+    wire [11:0] end_now = row_finish ? ROW_END : code_end;
     wire [7:0]  run_region_now = fault_finish ? 8'd0 : code_region_now;
 
     // H seek compares: window entries that end at or left of the new a0 are passed
@@ -581,7 +583,7 @@
             end
         end
         if (list_store) begin
-            list_write_data <= {run_end, column, run_region_now};
+            list_write_data <= {end_now, column, run_region_now};
         end
         if (take & !queue_empty) begin
             queue_entry[0] <= (queue_count == 2'd2) ? queue_entry[1] : capture_data;
@@ -631,7 +633,7 @@
     endgenerate
 
     // Output queue of two runs
-    wire [21:0] run_word = emit_fill ? {1'b1, 1'b1, 8'd0, 12'd0} : {row_finish, row_empty, run_region_now, column};
+    wire [33:0] run_word = emit_fill ? {ROW_END, 1'b1, 1'b1, 8'd0, 12'd0} : {end_now, row_finish, row_empty, run_region_now, column};
     wire        run_push = emit_code | emit_fill;
     wire        run_taken = out_head_valid & run_ready;
 
@@ -663,6 +665,7 @@
     assign run_region = out_head[19:12];
     assign run_first = out_head[20];
     assign run_last = out_head[21];
+    assign run_end = out_head[33:22];
     assign error_event = error_pulse;
     assign idle = idle_flag;
 
--- a/rtl/run_editor.v
+++ b/rtl/run_editor.v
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
--- a/rtl/run_fifo.v
+++ b/rtl/run_fifo.v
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
