--- a/rtl/pcc.sv
+++ b/rtl/pcc.sv
@@ -34,12 +34,13 @@
   logic clk_register;
   logic adc_rst_n;
   logic core_rst_in_adc_n;
+  logic core_rst_seen_adc_n;
   logic core_rst_n;
   logic adc_rst_in_core_n;
-  logic reg_rst_in_core_n;
+  logic reg_rst_mask_core_n;
   logic full_rate;
   logic reg_rst_n;
-  logic core_rst_in_reg_n;
+  logic core_rst_seen_reg_n;
   logic full_rate_reg;
 
   logic        fifo_write;
@@ -95,33 +96,34 @@
   assign scan_out = '0;
 
   pcc_clocks u_clocks (
-    .clk_pll          (clk_pll),
-    .clk_adc          (clk_adc),
-    .clk_reg          (clk_reg),
-    .scan_clk         (scan_clk),
-    .scan_mode        (scan_mode),
-    .rst_adc_n        (rst_adc_n),
-    .rst_core_n       (rst_core_n),
-    .rst_reg_n        (rst_reg_n),
-    .mode_request     (cfg_mode),
-    .clk_core         (clk_core),
-    .clk_ingress      (clk_ingress),
-    .clk_register     (clk_register),
-    .adc_rst_n        (adc_rst_n),
-    .core_rst_in_adc_n(core_rst_in_adc_n),
-    .core_rst_n       (core_rst_n),
-    .adc_rst_in_core_n(adc_rst_in_core_n),
-    .reg_rst_in_core_n(reg_rst_in_core_n),
-    .full_rate        (full_rate),
-    .reg_rst_n        (reg_rst_n),
-    .core_rst_in_reg_n(core_rst_in_reg_n),
-    .full_rate_reg    (full_rate_reg)
+    .clk_pll            (clk_pll),
+    .clk_adc            (clk_adc),
+    .clk_reg            (clk_reg),
+    .scan_clk           (scan_clk),
+    .scan_mode          (scan_mode),
+    .rst_adc_n          (rst_adc_n),
+    .rst_core_n         (rst_core_n),
+    .rst_reg_n          (rst_reg_n),
+    .mode_request       (cfg_mode),
+    .clk_core           (clk_core),
+    .clk_ingress        (clk_ingress),
+    .clk_register       (clk_register),
+    .adc_rst_n          (adc_rst_n),
+    .core_rst_in_adc_n  (core_rst_in_adc_n),
+    .core_rst_seen_adc_n(core_rst_seen_adc_n),
+    .core_rst_n         (core_rst_n),
+    .adc_rst_in_core_n  (adc_rst_in_core_n),
+    .reg_rst_mask_core_n(reg_rst_mask_core_n),
+    .full_rate          (full_rate),
+    .reg_rst_n          (reg_rst_n),
+    .core_rst_seen_reg_n(core_rst_seen_reg_n),
+    .full_rate_reg      (full_rate_reg)
   );
 
   pcc_ingress u_ingress (
     .clk         (clk_ingress),
     .rst_n       (adc_rst_n),
-    .core_rst_n  (core_rst_in_adc_n),
+    .core_rst_n  (core_rst_seen_adc_n),
     .adc_valid   (adc_valid),
     .adc_data    (adc_data),
     .fifo_full   (fifo_full),
@@ -192,7 +194,7 @@
   pcc_core_cfg u_core_cfg (
     .clk              (clk_core),
     .rst_n            (core_rst_n),
-    .reg_rst_n        (reg_rst_in_core_n),
+    .reg_rst_n        (reg_rst_mask_core_n),
     .send_toggle      (send_toggle),
     .send_mode        (send_mode),
     .send_fold        (send_fold),
@@ -226,7 +228,7 @@
   pcc_regs u_regs (
     .clk            (clk_register),
     .rst_n          (reg_rst_n),
-    .core_rst_n     (core_rst_in_reg_n),
+    .core_rst_n     (core_rst_seen_reg_n),
     .reg_req        (reg_req),
     .reg_we         (reg_we),
     .reg_addr       (reg_addr),
--- a/rtl/pcc_clocks.sv
+++ b/rtl/pcc_clocks.sv
@@ -15,14 +15,15 @@
 
   output logic adc_rst_n,
   output logic core_rst_in_adc_n,
+  output logic core_rst_seen_adc_n,
 
   output logic core_rst_n,
   output logic adc_rst_in_core_n,
-  output logic reg_rst_in_core_n,
+  output logic reg_rst_mask_core_n,
   output logic full_rate,
 
   output logic reg_rst_n,
-  output logic core_rst_in_reg_n,
+  output logic core_rst_seen_reg_n,
   output logic full_rate_reg
 );
 
@@ -41,6 +42,9 @@
   logic clk_adc_gated;
   logic clk_scan_gated;
   logic settled;
+  logic reg_rst_in_core_n;
+  logic reg_rst_seen_core_n;
+  logic core_rst_in_reg_n;
 
   // test clock muxes
   pcc_clock_mux u_adc_mux (
@@ -176,6 +180,15 @@
     .rst_n (core_rst_in_adc_n)
   );
 
+  // Logic that another domain's reset does not clear takes that reset only through a second
+  // synchronizer, so the reset reaches it at a clock edge and never in a setup window.
+  pcc_sync u_rst_core_adc_seen (
+    .clk  (clk_ingress),
+    .rst_n(1'b1),
+    .d    (core_rst_in_adc_n),
+    .q    (core_rst_seen_adc_n)
+  );
+
   // core resets
   pcc_reset_sync u_rst_core (
     .clk   (clk_core),
@@ -195,6 +208,17 @@
     .rst_n (reg_rst_in_core_n)
   );
 
+  pcc_sync u_rst_reg_core_seen (
+    .clk  (clk_core),
+    .rst_n(1'b1),
+    .d    (reg_rst_in_core_n),
+    .q    (reg_rst_seen_core_n)
+  );
+
+  // The configuration load's mask starts at the seen copy's fall and ends at the synchronizer's
+  // release. Ending it with the seen copy would mask a resend that waited while clk_core was stopped.
+  assign reg_rst_mask_core_n = reg_rst_in_core_n || reg_rst_seen_core_n;
+
   pcc_sync u_full_rate_sync (
     .clk  (clk_core),
     .rst_n(core_rst_n),
@@ -215,6 +239,13 @@
     .rst_n (core_rst_in_reg_n)
   );
 
+  pcc_sync u_rst_core_reg_seen (
+    .clk  (clk_register),
+    .rst_n(1'b1),
+    .d    (core_rst_in_reg_n),
+    .q    (core_rst_seen_reg_n)
+  );
+
   // no reset: STATUS.FULL_RATE follows the selector through a register reset
   pcc_sync u_full_rate_reg_sync (
     .clk  (clk_register),
--- a/rtl/pcc_regs.sv
+++ b/rtl/pcc_regs.sv
@@ -76,6 +76,7 @@
   logic                      send_pending;
   logic                      send;
   logic                      held_sync;
+  logic                      held_late;
   logic                      held_seen;
   logic                      event_valid;
   logic                      clear_decided;
@@ -167,9 +168,10 @@
   end
 
   // result crossing
-  // The synchronizer holds the core toggle's reset value while the core reset is seen here. A
-  // core reset clears the toggle within a clk_core cycle, and a shorter hold would let that change
-  // arrive after the mask below ends and count as a sweep.
+  // The toggle's stages hold its reset value while the core reset is seen here. The core clears
+  // its toggle as soon as this side's reset synchronizer does, and the seen reset comes two
+  // stages later, so the toggle takes a third stage to reach the compare no earlier than the mask
+  // and that change is never counted as a sweep.
   pcc_sync u_held_sync (
     .clk  (clk),
     .rst_n(core_rst_n),
@@ -178,10 +180,16 @@
   );
 
   always_ff @(posedge clk) begin
-    held_seen <= held_sync;
+    if (!core_rst_n) begin
+      held_late <= 1'b0;
+      held_seen <= 1'b0;
+    end else begin
+      held_late <= held_sync;
+      held_seen <= held_late;
+    end
   end
 
-  assign event_valid = held_sync != held_seen && rst_n && core_rst_n;
+  assign event_valid = held_late != held_seen && rst_n && core_rst_n;
 
   // status and results
   // A clear of DECIDED in the cycle of a new decision is applied first, so the decision
