--- a/tb/pcc_tb.sv
+++ b/tb/pcc_tb.sv
@@ -115,7 +115,7 @@
 
   // run settings
   string test_name = "workload";
-  string case_dir = "build/eco_1_5/tests/cases";
+  string case_dir = "build/eco_1_6/tests/cases";
   string case_list = "";
   real   pll_period = 0.943;
   int    failures = 0;
@@ -1082,9 +1082,9 @@
     reg_read(ADDR_STATUS, status);
     check("reg_reset_first_access", status == 32'h0000_0010 && !wake,
           $sformatf("STATUS 0x%02x, wake %0d", status, wake));
-    check("reg_reset_release", ack_wait == normal_ack_wait + 1,
-          $sformatf("ack after %0d cycles, %0d in the cycle after a release two edges after rst_reg_n rises",
-                    ack_wait, normal_ack_wait + 1));
+    check("reg_reset_release", ack_wait == normal_ack_wait + 3,
+          $sformatf("ack after %0d cycles, %0d in the cycle after a release four edges after rst_reg_n rises",
+                    ack_wait, normal_ack_wait + 3));
     reg_expect("reg_reset_ctrl", ADDR_CTRL, CTRL_RESET);
     reg_expect("reg_reset_threshold", ADDR_THRESHOLD, THRESHOLD_RESET);
     reg_expect("reg_reset_floor", ADDR_PEAK_FLOOR, PEAK_FLOOR_RESET);
@@ -1235,7 +1235,9 @@
           result_text(values[5]), values[7], wake));
 
     // The protocol checks sample rst_reg_n on clk_reg and cannot see a reset between two edges, so they rest
-    // until the first request after it is answered, and the checks below stand in.
+    // until the first request after it is answered, and the checks below stand in. The pulse ends before the
+    // next edge, so the register side answers a read at the second edge with the values before the reset, is in
+    // reset after the third and the fourth, and takes a read raised after the third at the fifth.
     reg_phase(name, offset, -1.0);
     checks_on = 1'b0;
     rst_reg_n = 1'b0;
@@ -1243,11 +1245,14 @@
     cur_full = 1'b0;
     cur_fold = 1;
     cur_wake_en = 1'b1;
+    reg_read(ADDR_STATUS, status);
+    check({name, "_before_entry"}, status == 32'h11 && ack_wait == normal_ack_wait,
+          $sformatf("STATUS 0x%02x, ack after %0d cycles, a read taken before the side enters reset", status,
+                    ack_wait));
     fork
       reg_read(ADDR_STATUS, status);
       begin
         quiet = 1'b1;
-        @(posedge clk_reg);
         repeat (2) begin
           @(negedge clk_reg);
           if (reg_ack || wake) quiet = 1'b0;
@@ -1255,10 +1260,10 @@
       end
     join
     checks_on = 1'b1;
-    check({name, "_quiet"}, quiet, "no ack and wake low from the first clk_reg edge to the release");
-    check({name, "_first_access"}, status == 32'h10 && ack_wait == normal_ack_wait + 1,
-          $sformatf("STATUS 0x%02x, ack after %0d cycles, %0d in the cycle after the release", status, ack_wait,
-                    normal_ack_wait + 1));
+    check({name, "_quiet"}, quiet, "no ack and wake low from the third clk_reg edge to the release");
+    check({name, "_first_access"}, status == 32'h10 && ack_wait == normal_ack_wait,
+          $sformatf("STATUS 0x%02x, ack after %0d cycles, %0d in the first cycle after the release", status,
+                    ack_wait, normal_ack_wait));
 
     expected = '{32'h5043_4300 | n_corr, CTRL_RESET, THRESHOLD_RESET, PEAK_FLOOR_RESET, 32'h0, 32'h0, 32'h0, 32'h0,
                  32'h0};
--- a/tb/pcc_tb_checks.sv
+++ b/tb/pcc_tb_checks.sv
@@ -20,7 +20,7 @@
 );
 
   logic wake_en = 1'b1;
-  logic reset_seen = 1'b0;
+  int   reset_edges = 0;
   int   released_edges = 0;
 
   initial errors = 0;
@@ -31,8 +31,8 @@
       wake_en <= 1'b1;
     else if (reg_ack && reg_we && reg_addr[7:2] == 6'h01)
       wake_en <= reg_wdata[1];
-    reset_seen <= !rst_reg_n;
-    released_edges <= rst_reg_n ? released_edges + (released_edges < 3) : 0;
+    reset_edges <= rst_reg_n ? 0 : reset_edges + (reset_edges < 5);
+    released_edges <= rst_reg_n ? released_edges + (released_edges < 5) : 0;
   end
 
   task automatic report(string name);
@@ -44,10 +44,10 @@
     reg_ack |=> !reg_ack)
     else report("ack_one_cycle");
 
-  // The port's reset synchronizer releases at the second edge after rst_reg_n rises, so a request is first seen
-  // at the third.
+  // The register side leaves reset at the fourth edge after rst_reg_n rises, so a request is first taken at the
+  // fifth.
   ack_next_cycle: assert property (@(posedge clk_reg) disable iff (!enable)
-    reg_req && !reg_ack && rst_reg_n && released_edges >= 2 |=> reg_ack)
+    reg_req && !reg_ack && rst_reg_n && released_edges >= 4 |=> reg_ack)
     else report("ack_next_cycle");
 
   ack_needs_request: assert property (@(posedge clk_reg) disable iff (!enable)
@@ -58,8 +58,10 @@
     !reg_ack |-> reg_rdata == 32'd0)
     else report("rdata_zero_outside_ack");
 
+  // The register side enters reset at the third edge with rst_reg_n low, or the fourth if the fall met the first
+  // edge's window, and answers requests until then.
   quiet_in_reset: assert property (@(posedge clk_reg) disable iff (!enable)
-    !rst_reg_n && reset_seen |-> !reg_ack && !wake)
+    !rst_reg_n && reset_edges >= 4 |-> !reg_ack && !wake)
     else report("quiet_in_reset");
 
   // A decision that lands on the edge of the read may show in wake before it shows in the read.
