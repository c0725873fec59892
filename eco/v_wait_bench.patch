The v_wait run: revision F's testbench runs the v_wait case with the task of the
long_h and full_rate_open runs, which fails each measured row that does not give
its 256 beats in 256 consecutive core cycles from the cycle after the row before.
--- a/tb/care_area_decompressor_tb.sv
+++ b/tb/care_area_decompressor_tb.sv
@@ -2668,6 +2668,7 @@
       "rate": test_rate();
       "long_h": test_measured_rows();
       "full_rate_open": test_measured_rows();
+      "v_wait": test_measured_rows();
       "seams": test_seams();
       "latency": test_latency();
       "vcodes": test_vcodes();
