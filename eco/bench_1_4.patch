--- a/design.json
+++ b/design.json
@@ -87,8 +87,8 @@
       "+test=mode_switch +case=full_code20",
       "+test=gap +case=full_code09",
       "+test=registers +case=listen_code07",
-      "+test=case +case=full_cfo40_code10,full_fold3_code17,listen_fold8_code05,listen_fold8_code04,full_noise_low_threshold",
-      "+test=case +case=full_midpair_code02,full_arrive_q1,full_arrive_half,full_arrive_frame1,full_arrive_late,full_arrive_frame2"
+      "+test=case +case=full_cfo40_code10,full_fold3_code17,listen_fold8_code05,listen_fold8_code04,full_noise_low_threshold,full_wrong_prf,listen_wrong_code,listen_wrong_offset",
+      "+test=case +case=full_weak_code11,full_midpair_code02,full_arrive_q1,full_arrive_half,full_arrive_frame1,full_arrive_late,full_arrive_frame2,full_wrong_code,full_wrong_offset"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/pcc_tb.sv
+++ b/tb/pcc_tb.sv
@@ -30,7 +30,7 @@
   // crossing and the clk_reg sampling of wake, so a measured latency may stand this far from it.
   localparam real LATENCY_TOLERANCE = 0.3;
 
-  localparam int MAX_CASES = 8;
+  localparam int MAX_CASES = 12;
   localparam int MEM_WORDS = 1 << 18;
 
   localparam logic [31:0] MASK_CODE_PRF  = 32'hFFE0_003F;
@@ -115,7 +115,7 @@
 
   // run settings
   string test_name = "workload";
-  string case_dir = "tests/cases";
+  string case_dir = "build/eco_1_4/tests/cases";
   string case_list = "";
   real   pll_period = 0.943;
   int    failures = 0;
@@ -502,8 +502,9 @@
     $readmemh(adc_file, adc_mem, base);
     $readmemh(expect_file, expect_mem);
     while (base + length < MEM_WORDS && adc_mem[base + length] != EMPTY_WORD) length++;
-    if (length < 2 * FRAME_WORDS || expect_mem[8] == EMPTY_WORD) begin
-      check("case_files", 1'b0, $sformatf("%s: %0d words, expect file incomplete or case too short", name, length));
+    if (length < 2 * FRAME_WORDS || base + length >= MEM_WORDS || expect_mem[8] == EMPTY_WORD) begin
+      check("case_files", 1'b0, $sformatf("%s: %0d words from word %0d, expect file incomplete, case too short or store full",
+                                         name, length, base));
       return;
     end
     case_name[k] = name;
@@ -529,6 +530,8 @@
     for (int i = 0; i <= case_list.len(); i++) begin
       if (i == case_list.len() || case_list[i] == ",") begin
         if (name.len() > 0 && case_count < MAX_CASES) load_case(name);
+        else if (name.len() > 0)
+          check("case_files", 1'b0, $sformatf("%s not loaded, the bench holds %0d cases a run", name, MAX_CASES));
         name = "";
       end else begin
         name = {name, case_list.substr(i, i)};
@@ -1368,6 +1371,13 @@
     wait_ns(5000.0);
     gap_at(case_length[0] / 3);
     expect_first_sweep(0, "gap_mid_loop", restart_time, 1'b0, 20.0, 600.0, 1'b0, case_length[0] / 3 + 1);
+
+    // Stop the preamble a quarter into fold B. The peak's fold-B magnitude is then about a quarter of fold A's, so
+    // the balance test rejects the code and the sweep must decide nothing.
+    align(0);
+    wait (since_restart >= 5 * FRAME_WORDS * cur_fold / 4);
+    source = SOURCE_ZERO;
+    expect_first_sweep(0, "gap_preamble_ends", restart_time, 1'b1, 20.0, 600.0, 1'b1);
   endtask
 
   // register map, handshake and status rules
