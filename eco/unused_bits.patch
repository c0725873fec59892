Code buffers and run lists: bits that no reader takes are no longer stored.
Code bits 27:20 are ignored by the decoder, and a run list's start column
(bits 19:8) is never read back, so both are written as zero. The registers
that only carried them drop out at synthesis.
--- a/rtl/code_buffer.v
+++ b/rtl/code_buffer.v
@@ -63,7 +63,8 @@
     always @(posedge fabric_clk) begin
         if (write_take) begin
             sram_write_address <= write_pointer[7:0];
-            sram_write_data <= write_data;
+            // Code bits 27:20 are ignored, so they are not stored
+            sram_write_data <= {write_data[31:28], 8'd0, write_data[19:0]};
         end
     end
 
--- a/rtl/row_decoder.v
+++ b/rtl/row_decoder.v
@@ -31,8 +31,8 @@
     localparam [11:0] ROW_END = 12'd2064;
     localparam [2:0]  READ_CREDITS = 3'd6;
 
-    // A list entry is {end, start, region}; the end of a run is the start of the next. The window
-    // keeps {end, region} only, and the start of the entry behind its head.
+    // A list entry is {end, region}, with bits 19:8 left zero; the end of a run is the start of
+    // the next. The window keeps the start of the entry behind its head as well.
     localparam [19:0] BLANK_ENTRY = {ROW_END, 8'd0};
 
     // Code fields. Bits 27:20 of a code are never used.
@@ -661,7 +661,7 @@
             end
         end
         if (list_store) begin
-            list_write_data <= {end_now, column, run_region_now};
+            list_write_data <= {end_now, 12'd0, run_region_now};
         end
         if (take & !queue_empty) begin
             queue_entry[0] <= (queue_count == 2'd2) ? queue_entry[1] : capture_data;
@@ -680,7 +680,7 @@
     generate
         for (list = 0; list < 2; list = list + 1) begin : g_list
             wire        capture_clock;
-            // The start column in bits 19:8 is written for each run but not read back
+            // Bits 19:8 are written as zero
             /* verilator lint_off UNUSEDSIGNAL */
             wire [31:0] read_data;
             /* verilator lint_on UNUSEDSIGNAL */
