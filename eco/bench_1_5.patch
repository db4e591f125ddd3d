--- a/tb/pcc_tb.sv
+++ b/tb/pcc_tb.sv
@@ -115,7 +115,7 @@
 
   // run settings
   string test_name = "workload";
-  string case_dir = "build/eco_1_4/tests/cases";
+  string case_dir = "build/eco_1_5/tests/cases";
   string case_list = "";
   real   pll_period = 0.943;
   int    failures = 0;
