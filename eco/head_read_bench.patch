The head_read run: the after_burst runs' testbench runs the head_read cases with
the workload's task, which compares every beat and the error counters with the
model.
--- a/tb/care_area_decompressor_tb.sv
+++ b/tb/care_area_decompressor_tb.sv
@@ -2671,6 +2671,12 @@
       "v_wait": test_measured_rows();
       "after_burst": test_measured_rows();
       "after_burst_near": test_measured_rows();
+      "head_read": test_workload();
+      "head_read_blank": test_workload();
+      "head_read_shifts": test_workload();
+      "head_read_swapped": test_workload();
+      "head_read_random": test_workload();
+      "head_read_random_2": test_workload();
       "seams": test_seams();
       "latency": test_latency();
       "vcodes": test_vcodes();
