The after_burst runs: revision F's testbench with the v_wait run runs the
after_burst and after_burst_near cases with the task of the measured rows, which
fails each measured row that does not give its 256 beats in 256 consecutive
core cycles from the cycle after the row before.
--- a/tb/care_area_decompressor_tb.sv
+++ b/tb/care_area_decompressor_tb.sv
@@ -2669,6 +2669,8 @@
       "long_h": test_measured_rows();
       "full_rate_open": test_measured_rows();
       "v_wait": test_measured_rows();
+      "after_burst": test_measured_rows();
+      "after_burst_near": test_measured_rows();
       "seams": test_seams();
       "latency": test_latency();
       "vcodes": test_vcodes();
