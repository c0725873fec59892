Revision D's own testbench: revision C1's testbench at 6.25 / 10.0 ns (5:8), with the stall
sweep and the short core reset realigned to that ratio, and the d_words case of rows at and above
the input's word rate, which can follow another case in one run.

--- a/tb/care_area_decompressor_tb.sv
+++ b/tb/care_area_decompressor_tb.sv
@@ -13,6 +13,10 @@
   localparam integer GATE_MARGIN = 16;
   localparam integer MISMATCH_LIMIT = 8;
 
+  // Revision D's clocks: five fabric periods are exactly eight core periods (10.0 and 6.25 ns)
+  localparam integer PATTERN_FABRIC_CYCLES = 5;
+  localparam integer PATTERN_CORE_CYCLES = 8;
+
   localparam [11:0] CONTROL = 12'h000;
   localparam [11:0] STATUS = 12'h004;
   localparam [11:0] WINDOW = 12'h010;
@@ -145,6 +149,7 @@
   integer last_beat_cycle;
   integer row_first_cycle;
   integer row_cycles [0:ROW_DEPTH-1];
+  integer row_start [0:ROW_DEPTH-1];
   integer row_latency [0:ROW_DEPTH-1];
   logic row_presented;
   logic beats_blocked;
@@ -175,9 +180,9 @@
   integer fabric_cycle;
 
   initial begin
-    core_period = 7.0;
+    core_period = 6.25;
     void'($value$plusargs("period_ns=%f", core_period));
-    fabric_period = core_period * 10.0 / 7.0;
+    fabric_period = core_period * PATTERN_CORE_CYCLES / PATTERN_FABRIC_CYCLES;
     clk_core = 1'b0;
     clk_fabric = 1'b0;
     fork
@@ -384,6 +389,8 @@
       if (loaded_row != case_row(expect_row))
         load_row(case_row(expect_row));
       row_first_cycle = core_cycle;
+      if (expect_row < ROW_DEPTH)
+        row_start[expect_row] = core_cycle;
       rows_started = expect_row + 1;
       if (!expect_alternative)
         lane_switched = 4'b0;
@@ -618,6 +625,7 @@
       offset_mem[index] = 16'h0;
       sample_edge[index] = 0;
       row_cycles[index] = 0;
+      row_start[index] = 0;
       row_latency[index] = -1;
     end
     $readmemh({base, ".stream.hex"}, stream_mem);
@@ -901,8 +909,12 @@
   localparam integer SWEEP_LEAD = 3;
   localparam integer SWEEP_OFFSETS = 20;
   localparam integer SATURATION_STEP = 7;
-  // The beat offset at which a stall falls in the cycle of the read, which both sweeps measure
-  localparam integer SWEEP_STALL_OFFSET = 7;
+  // The beat offset at which a stall falls in the cycle of the read, which both sweeps measure.
+  // The read's request toggle leaves the slave 45 ns after the sweep's fixed point, and the core
+  // carries the read out in the cycle after its third rising edge from there. At 5:8 that cycle
+  // starts nine core cycles after the first rising edge past the fixed point, one more than at
+  // 10:7, so the offset is 8 where it was 7.
+  localparam integer SWEEP_STALL_OFFSET = 8;
   localparam integer LANE_TRIAL_DEPTH = 32;
 
   // More copies of the case's last row, a swath of its own
@@ -1086,11 +1098,11 @@
   endtask
 
   // A register access and one beat, the beat a given number of core cycles after a fixed point.
-  // Seven fabric periods are exactly ten core periods, so every access that starts a fixed number
-  // of fabric cycles after a fabric cycle that is a multiple of seven reaches the core in the same
+  // Five fabric periods are exactly eight core periods, so every access that starts a fixed number
+  // of fabric cycles after a fabric cycle that is a multiple of five reaches the core in the same
   // cycle relative to that point.
   task automatic sweep_trial(input logic write, input integer lane, input integer offset);
-    do @(negedge clk_fabric); while (fabric_cycle % 7 != 0);
+    do @(negedge clk_fabric); while (fabric_cycle % PATTERN_FABRIC_CYCLES != 0);
     fork
       begin
         repeat (SWEEP_LEAD) @(negedge clk_fabric);
@@ -1269,6 +1281,43 @@
   endtask
 `endif
 
+  // A row lasts 256 core cycles, in which the input takes one beat of two words a fabric cycle
+  // while the tags rotate. Up to this many words per lane and row keep the output at one beat a
+  // cycle (80 at 6.25 / 10.0 ns).
+  function automatic real bound_words;
+    return 256.0 * core_period / fabric_period * 2.0 / 4.0;
+  endfunction
+
+  // Rate from the first beat of row first to the first beat of row last, in a set whose lane rows
+  // carry the given words each. At or under the bound no cycle may go without a beat. Above it the
+  // input sets the rate, and the rows measured must show that rate within 1%.
+  task automatic check_word_set(input integer first, input integer last, input integer words);
+    integer cycles;
+    real rate;
+    real expected;
+    cycles = row_start[last] - row_start[first];
+    rate = 256.0 * 32.0 * (last - first) / cycles;
+    $display("FIGURE words%0d_pixels_per_cycle %0.3f", words, rate);
+    $display("FIGURE words%0d_cycles %0d", words, cycles);
+    if (words <= bound_words()) begin
+      if (cycles != 256 * (last - first))
+        fail($sformatf("rows %0d to %0d of %0d words: %0d cycles for %0d beats", first, last - 1, words, cycles,
+                       256 * (last - first)));
+    end else begin
+      expected = 32.0 * bound_words() / words;
+      if (rate < 0.99 * expected || rate > 1.01 * expected)
+        fail($sformatf("rows %0d to %0d of %0d words: %0.3f pixels a cycle, the input allows %0.3f", first, last - 1,
+                       words, rate, expected));
+    end
+  endtask
+
+  task automatic test_words;
+    run_whole_case(40000);
+    $display("FIGURE words_bound %0.1f", bound_words());
+    check_word_set(meta_mem[10], meta_mem[11], meta_mem[12]);
+    check_word_set(meta_mem[13], meta_mem[14], meta_mem[15]);
+  endtask
+
   task automatic test_ahb;
     integer index;
     integer event_index;
@@ -1383,6 +1432,7 @@
   // A reset of one domain, asserted between clock edges
   integer resume_at;
   integer released_cycle;
+  integer released_core_cycle;
 
   // The sources stop at once, as after a reset of the system that feeds them
   task automatic stop_sources;
@@ -1623,13 +1673,17 @@
     probe_check(32'h0);
     drain_and_resume(1'b1);
 
-    // a core reset pulse shorter than one period of either clock
+    // A core reset pulse shorter than one period of either clock. At 5:8 the core's second rising
+    // edge after the release is 9.375 ns away and can come before the next fabric edge, so the
+    // pulse starts 0.2 fabric periods after the handshake and not 0.4. Its release then falls
+    // 1.75 to 8.0 ns ahead of the next fabric edge.
     ahb_write(ALIGN_DISCARDS, 32'h0);
     wait_first_beat(expect_row + 1, 20000);
-    wait_handshake_then(0.4);
+    wait_handshake_then(0.2);
     core_reset_begin();
     @(negedge clk_core);
     rst_core_n = 1'b1;
+    released_core_cycle = core_cycle;
 
     // A core write whose address phase comes at the next fabric edge, before the core's
     // second edge, falls in the release window and must end with ERROR.
@@ -1639,6 +1693,8 @@
         @(posedge clk_fabric);
         if (s_axis_tready)
           fail("s_axis_tready high at the first fabric edge after a short core reset");
+        if (core_cycle - released_core_cycle > 1)
+          fail("bench timing: the write's address phase comes after the core's second edge out of reset");
       end
     join
     repeat (20) @(posedge clk_fabric);
@@ -1663,12 +1719,12 @@
   task automatic cut_stall_read(input logic core, input integer lane, input integer edges_before_end,
                                 input logic [31:0] previous_data);
     ahb_write(REMAP + 4 * 31, previous_data);
-    do @(negedge clk_fabric); while (fabric_cycle % 7 != 0);
+    do @(negedge clk_fabric); while (fabric_cycle % PATTERN_FABRIC_CYCLES != 0);
     ahb_post(1'b1, 1'b0, REMAP + 4 * 31, previous_data, 3'd2, HTRANS_NONSEQ, CHECK_VALUE, 32'hFFFF_FFFF);
     stall_read_waits = ahb_waits;
     if (stall_read_waits < 5)
       fail($sformatf("bench timing: a core register read took %0d wait states", stall_read_waits));
-    do @(negedge clk_fabric); while (fabric_cycle % 7 != 0);
+    do @(negedge clk_fabric); while (fabric_cycle % PATTERN_FABRIC_CYCLES != 0);
     fork
       ahb_post(1'b1, 1'b0, STALL_COUNT + 4 * lane, previous_data, 3'd2, HTRANS_NONSEQ, core ? CHECK_ERROR : CHECK_VALUE,
                32'hFFFF_FFFF);
@@ -1868,12 +1924,7 @@
     expect_register(FABRIC_STATUS, 32'h0, 32'h3);
   endtask
 
-  // Entry
-  initial begin
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    initial_reset();
-    load_case();
+  task automatic run_test;
     case (test_name)
       "workload": test_workload();
       "random": test_random();
@@ -1887,11 +1938,30 @@
       "resets": test_resets();
       "order": test_order();
       "boundaries": test_boundaries();
+      "d_words": test_words();
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $error("unknown test");
       end
     endcase
+  endtask
+
+  // Entry. A second case may follow in the same run (+then=NAME) from a fresh reset, because the
+  // sign-off command allows twelve runs and the locked bench takes all twelve.
+  initial begin
+    string next_name;
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "workload";
+    initial_reset();
+    load_case();
+    run_test();
+    if ($value$plusargs("then=%s", next_name) && mismatches == 0) begin
+      test_name = next_name;
+      watchdog_cycles = core_cycle + WATCHDOG_CYCLES;
+      initial_reset();
+      load_case();
+      run_test();
+    end
     finish_run();
   end
 
