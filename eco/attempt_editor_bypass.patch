Attempt at the walk after a burst (run mend-02), not built by any target: the
run editor passes a run straight to its output register when it holds none.
It applies after eco/attempt_walk_start.patch. Simulation only: H(a0), V(0) at
a0 = 109 to 133 after a burst took 257 cycles for 256 beats.
--- a/rtl/run_editor.v
+++ b/rtl/run_editor.v
@@ -33,6 +33,8 @@
 
     wire take = in_valid && in_ready;
     wire move = (held != 2'd0) && (!out_valid || out_ready);
+    wire bypass = take && (held == 2'd0) && (!out_valid || out_ready);
+    wire store = take && !bypass;
 
     genvar slot;
     generate
@@ -43,7 +45,7 @@
 
             clock_gate u_gate (
                 .clk         (clk),
-                .enable      (take && (write_slot == POSITION[0])),
+                .enable      (store && (write_slot == POSITION[0])),
                 .test_enable (scan_en),
                 .gated_clk   (slot_clk)
             );
@@ -63,7 +65,7 @@
     wire head_last = head[21];
     wire [11:0] head_end = head[33:22];
 
-    wire [1:0] held_next = held + {1'b0, take} - {1'b0, move};
+    wire [1:0] held_next = held + {1'b0, store} - {1'b0, move};
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -77,7 +79,7 @@
             held <= 2'd0;
             in_ready <= 1'b0;
         end else begin
-            write_slot <= write_slot ^ take;
+            write_slot <= write_slot ^ store;
             read_slot <= read_slot ^ move;
             held <= held_next;
             in_ready <= (held_next != 2'd2);
@@ -85,6 +87,7 @@
     end
 
     // Remap table search
+    wire [7:0] search_region = bypass ? in_region : head_region;
     reg        hit;
     reg [7:0]  replacement;
     integer    entry;
@@ -93,7 +96,7 @@
         hit = 1'b0;
         replacement = 8'd0;
         for (entry = 31; entry >= 0; entry = entry - 1) begin
-            if (remap_table[17 * entry + 16] && (remap_table[17 * entry +: 8] == head_region)) begin
+            if (remap_table[17 * entry + 16] && (remap_table[17 * entry +: 8] == search_region)) begin
                 hit = 1'b1;
                 replacement = remap_table[17 * entry + 8 +: 8];
             end
@@ -106,13 +109,14 @@
 
     clock_gate u_output_gate (
         .clk         (clk),
-        .enable      (move),
+        .enable      (move || bypass),
         .test_enable (scan_en),
         .gated_clk   (output_clk)
     );
 
     always @(posedge output_clk) begin
-        edited <= {head_end, head_last, head_first, hit ? replacement : head_region, head_start};
+        edited <= bypass ? {in_end, in_last, in_first, hit ? replacement : in_region, in_start}
+                         : {head_end, head_last, head_first, hit ? replacement : head_region, head_start};
     end
 
     assign out_start = edited[11:0];
@@ -129,8 +133,8 @@
             out_valid <= 1'b0;
             idle <= 1'b1;
         end else begin
-            out_valid <= move || (out_valid && !out_ready);
-            idle <= (held_next == 2'd0) && !(move || (out_valid && !out_ready));
+            out_valid <= move || bypass || (out_valid && !out_ready);
+            idle <= (held_next == 2'd0) && !(move || bypass || (out_valid && !out_ready));
         end
     end
 
