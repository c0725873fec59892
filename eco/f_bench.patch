Revision F's testbench: stepping C2's, with the discards, long_h and
full_rate_open runs.

Both resets clear ALIGN_DISCARDS and OVERLONG_DISCARDS in revision F, so the
discards run applies a core reset while an over-long row's words are discarded,
another while the input realigns, and a fabric reset in a second over-long row,
and reads both counters in the first cycle after each release and again once
the input has realigned. The restart of the sources after a reset becomes a
task of its own, so that a reset can fall while the input realigns.

The long_h run measures rows in which a V code follows a long H code over a
reference row of up to 250 runs, or follows an H code that lands behind the
reference runs that earlier V codes have passed. The full_rate_open run measures
rows that begin after a row ending in a burst of edges or in runs in the guard
columns, so that the decoder starts them with a short lead. It is not one of the
sign-off runs. Every measured row meets the full-rate conditions, and both runs
fail each one whose 256 beats do not come in 256 consecutive core cycles, or
whose first beat is not taken in the cycle after the last beat of the row
before it.
--- a/tb/care_area_decompressor_tb.sv
+++ b/tb/care_area_decompressor_tb.sv
@@ -145,6 +145,7 @@
   integer last_beat_cycle;
   integer row_first_cycle;
   integer row_cycles [0:ROW_DEPTH-1];
+  integer row_gap [0:ROW_DEPTH-1];
   integer row_latency [0:ROW_DEPTH-1];
   logic row_presented;
   logic beats_blocked;
@@ -384,6 +385,8 @@
       if (loaded_row != case_row(expect_row))
         load_row(case_row(expect_row));
       row_first_cycle = core_cycle;
+      if (expect_row < ROW_DEPTH)
+        row_gap[expect_row] = core_cycle - last_beat_cycle;
       rows_started = expect_row + 1;
       if (!expect_alternative)
         lane_switched = 4'b0;
@@ -618,6 +621,7 @@
       offset_mem[index] = 16'h0;
       sample_edge[index] = 0;
       row_cycles[index] = 0;
+      row_gap[index] = 0;
       row_latency[index] = -1;
     end
     $readmemh({base, ".stream.hex"}, stream_mem);
@@ -895,6 +899,31 @@
 `endif
   endtask
 
+  // Every flagged row meets the full-rate conditions, so its 256 beats must come in 256
+  // consecutive cycles. All figures are printed first, because fail() stops after a few.
+  task automatic test_measured_rows;
+    integer row;
+    integer measured;
+    run_whole_case(40000);
+    measured = 0;
+    for (row = 0; row < total_rows; row = row + 1) begin
+      if (gate_mem[row][26]) begin
+        $display("FIGURE %s_row%0d_cycles %0d", test_name, row, row_cycles[row]);
+        $display("FIGURE %s_row%0d_gap %0d", test_name, row, row_gap[row]);
+        measured = measured + 1;
+      end
+    end
+    if (measured == 0)
+      fail($sformatf("%s case flags no row", test_name));
+    // Full rate also holds from the row before, whose last beat is taken in the cycle before
+    for (row = 0; row < total_rows; row = row + 1) begin
+      if (gate_mem[row][26] && row_cycles[row] != 256)
+        fail($sformatf("measured row %0d took %0d core cycles for its 256 beats, specified 256", row, row_cycles[row]));
+      if (gate_mem[row][26] && row_gap[row] != 1)
+        fail($sformatf("measured row %0d began %0d core cycles after the row before it, specified 1", row, row_gap[row]));
+    end
+  endtask
+
 `ifdef STALL_COUNTERS
   localparam integer SWEEP_SETTLE = 24;
   localparam integer SWEEP_STEP = 8;
@@ -1450,10 +1479,12 @@
       fail($sformatf("s_axis_tready still low %0d fabric cycles after the reset", limit));
   endtask
 
-  // Software's part after a reset: drain old samples, then restart both sources together
-  task automatic drain_and_resume(input logic check_discards);
-    integer first_row;
-    integer discards;
+  // Software's part after a reset: drain old samples, then restart both sources together. The
+  // row that the input aligns on and its discards are left in resume_row and resume_discards.
+  integer resume_row;
+  integer resume_discards;
+
+  task automatic restart_sources;
     integer start;
     wait_tready(2000);
     if (flush_allowed && expect_beat != 0)
@@ -1464,9 +1495,9 @@
     beats_blocked = 1'b1;
     expect_beat = 0;
     row_presented = 1'b0;
-    first_row = resume_mem[resume_at][31:16];
-    discards = resume_mem[resume_at][15:0];
-    if (first_row == 16'hFFFF) begin
+    resume_row = resume_mem[resume_at][31:16];
+    resume_discards = resume_mem[resume_at][15:0];
+    if (resume_row == 16'hFFFF) begin
       fail($sformatf("no swath start follows beat %0d", resume_at));
       return;
     end
@@ -1491,19 +1522,25 @@
     junk_taken = 0;
     ahb_write(CONTROL, 32'h0);
 
-    expect_row = first_row;
-    rows_done = first_row;
-    offset_next = first_row;
+    expect_row = resume_row;
+    rows_done = resume_row;
+    offset_next = resume_row;
     gate_open_since = -1;
     beats_blocked = 1'b0;
     offset_run = 1'b1;
     stream_run = 1'b1;
     $display("FIGURE resume_beat %0d", resume_at);
-    $display("FIGURE resume_row %0d", first_row);
-    wait_rows(first_row + 1, 20000);
+    $display("FIGURE resume_row %0d", resume_row);
+  endtask
+
+  task automatic drain_and_resume(input logic check_discards);
+    restart_sources();
+    if (resume_row == 16'hFFFF)
+      return;
+    wait_rows(resume_row + 1, 20000);
     expect_register(FABRIC_STATUS, 32'h0, 32'h3);
     if (check_discards)
-      expect_register(ALIGN_DISCARDS, discards, 32'hFFFF_FFFF);
+      expect_register(ALIGN_DISCARDS, resume_discards, 32'hFFFF_FFFF);
   endtask
 
   // Waits for a rising edge of clk_fabric that takes a stream beat, then a part of a period
@@ -1655,6 +1692,91 @@
     expect_register(FABRIC_STATUS, 32'h0, 32'h3);
   endtask
 
+  // Discard counters across a reset of one domain. Both resets clear ALIGN_DISCARDS and
+  // OVERLONG_DISCARDS, so after either reset alone they read 0, and once the input has realigned
+  // they hold the realignment's discards alone.
+  localparam integer ALIGN_TRIGGER = 100;
+
+  task automatic expect_discard_counts(input logic now, input integer align, input integer overlong,
+                                       input string when);
+    ahb_post(now, 1'b0, ALIGN_DISCARDS, 32'h0, 3'd2, HTRANS_NONSEQ, CHECK_OKAY, 32'h0);
+    if (ahb_data !== align)
+      fail($sformatf("ALIGN_DISCARDS reads %0d %s, expected %0d", ahb_data, when, align));
+    ahb_read(OVERLONG_DISCARDS);
+    if (ahb_data !== overlong)
+      fail($sformatf("OVERLONG_DISCARDS reads %0d %s, expected %0d", ahb_data, when, overlong));
+  endtask
+
+  // rst_core_n alone between clock edges, released after ten core cycles, and the counters read
+  // at once
+  task automatic discards_core_reset;
+    @(negedge clk_fabric);
+    core_reset_begin();
+    repeat (10) @(negedge clk_core);
+    rst_core_n = 1'b1;
+    repeat (2) @(posedge clk_core);
+    expect_discard_counts(1'b1, 0, 0, "in the first cycle after the core reset");
+  endtask
+
+  // Reads while a stretch of discarded words passes the input, which must not have ended yet
+  task automatic wait_discarding(input integer first_beat, input integer last_beat);
+    while (stream_next < (first_beat + last_beat) / 2)
+      @(posedge clk_fabric);
+    ahb_read(OVERLONG_DISCARDS);
+    $display("FIGURE discards_overlong_before_reset %0d", ahb_data);
+    if (ahb_data == 0 || stream_next >= last_beat)
+      fail($sformatf("bench timing: OVERLONG_DISCARDS reads %0d at beat %0d, not in the middle of beats %0d to %0d",
+                     ahb_data, stream_next, first_beat, last_beat));
+  endtask
+
+  task automatic test_discards;
+    integer start;
+    $readmemh({"tests/cases/", test_name, ".resume.hex"}, resume_mem);
+    program_config();
+    start_traffic();
+    wait_first_beat(0, 20000);
+
+    // rst_core_n alone while the words of an over-long row are discarded
+    wait_discarding(meta_mem[10], meta_mem[11]);
+    discards_core_reset();
+
+    // rst_core_n alone again while the input realigns
+    restart_sources();
+    start = fabric_cycle;
+    do
+      ahb_read(ALIGN_DISCARDS);
+    while (ahb_data < ALIGN_TRIGGER && fabric_cycle - start < 4000);
+    $display("FIGURE discards_align_before_reset %0d", ahb_data);
+    ahb_read(FABRIC_STATUS);
+    if (ahb_data[0] !== 1'b1)
+      fail("bench timing: the input had aligned before the second core reset");
+    discards_core_reset();
+    drain_and_resume(1'b0);
+    if (stream_next >= meta_mem[12])
+      fail("bench timing: the input reached the second over-long row before the counters were read");
+    expect_discard_counts(1'b0, resume_discards, 0, "once the input has realigned after the core reset");
+
+    // rst_fabric_n alone while the words of the second over-long row are discarded
+    wait_discarding(meta_mem[12], meta_mem[13]);
+    @(negedge clk_fabric);
+    fabric_reset_begin();
+    repeat (3) @(negedge clk_fabric);
+    rst_fabric_n = 1'b1;
+    @(negedge clk_fabric);
+    fabric_window_write(REMAP + 4 * 21, 32'h0000_0077);
+    expect_discard_counts(1'b0, 0, 0, "in the first cycle after the fabric reset");
+    drain_and_resume(1'b0);
+    expect_discard_counts(1'b0, resume_discards, 0, "once the input has realigned after the fabric reset");
+    $display("FIGURE discards_realigned %0d", resume_discards);
+
+    wait_rows(total_rows, 40000);
+    repeat (20) @(posedge clk_core);
+    for (int lane = 0; lane < 4; lane = lane + 1)
+      expect_register(ERROR_COUNT + 4 * lane, 32'h0, 32'hFFFF_FFFF);
+    expect_register(REMAP + 4 * 21, 32'h0, 32'hFFFF_FFFF);
+    expect_register(FABRIC_STATUS, 32'h0, 32'h3);
+  endtask
+
 `ifdef STALL_COUNTERS
   // A read of STALL_COUNT_k with a reset in its wait states, a given number of fabric edges
   // before the acknowledge would end them. It starts at the same point of the two clocks'
@@ -2544,6 +2666,8 @@
       "random": test_random();
       "malformed": test_malformed();
       "rate": test_rate();
+      "long_h": test_measured_rows();
+      "full_rate_open": test_measured_rows();
       "seams": test_seams();
       "latency": test_latency();
       "vcodes": test_vcodes();
@@ -2553,6 +2677,7 @@
       "order": test_order();
       "boundaries": test_boundaries();
       "reset_phases": test_reset_phases();
+      "discards": test_discards();
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $error("unknown test");
