--- a/rtl/pcc_adc_fifo.sv
+++ b/rtl/pcc_adc_fifo.sv
@@ -22,6 +22,7 @@
   logic [3:0] wr_gray;
   logic [3:0] rd_gray_in_wr;
 
+  logic       rd_hold_n;
   logic       rd_peer_held_n;
   logic       rd_clear_n;
   logic [3:0] rd_bin;
@@ -62,12 +63,15 @@
   assign full = wr_gray == {~rd_gray_in_wr[3:2], rd_gray_in_wr[1:0]};
 
   // read side
-  // The write side clears its pointer at its first clock edge in reset, which after a short
-  // rst_adc_n pulse can come after the read side's view of that reset has ended. The read side
-  // stays clear for two more of its own edges, so it never takes the old pointer.
+  // The write side clears its pointer at its first or second clock edge in reset, because its
+  // reset falls between edges. After a short pulse of either reset that can come after the read
+  // side's own view of the reset has ended, so the read side stays clear for two more of its own
+  // edges and never takes the old or a half-cleared pointer.
+  assign rd_hold_n = rd_peer_rst_n && rd_rst_n;
+
   pcc_reset_sync u_rd_peer_hold (
     .clk   (rd_clk),
-    .arst_n(rd_peer_rst_n),
+    .arst_n(rd_hold_n),
     .rst_n (rd_peer_held_n)
   );
 
--- a/rtl/pcc_clocks.sv
+++ b/rtl/pcc_clocks.sv
@@ -45,6 +45,7 @@
   logic reg_rst_in_core_n;
   logic reg_rst_seen_core_n;
   logic core_rst_in_reg_n;
+  logic reg_rst_in_reg_n;
 
   // test clock muxes
   pcc_clock_mux u_adc_mux (
@@ -215,9 +216,10 @@
     .q    (reg_rst_seen_core_n)
   );
 
-  // The configuration load's mask starts at the seen copy's fall and ends at the synchronizer's
-  // release. Ending it with the seen copy would mask a resend that waited while clk_core was stopped.
-  assign reg_rst_mask_core_n = reg_rst_in_core_n || reg_rst_seen_core_n;
+  // The configuration load is masked by the seen copy alone, which changes only at clk_core
+  // edges; with the synchronizer in the mask, a second pulse during the seen copy's tail
+  // would reach the load enables between edges.
+  assign reg_rst_mask_core_n = reg_rst_seen_core_n;
 
   pcc_sync u_full_rate_sync (
     .clk  (clk_core),
@@ -227,10 +229,20 @@
   );
 
   // register side resets
+  // The register side takes its own reset through a second synchronizer as well, so that it
+  // enters reset at a clk_reg edge. Used directly, the synchronizer's output would fall between
+  // edges and could leave the acknowledge, the read data and the configuration send half reset.
   pcc_reset_sync u_rst_reg (
     .clk   (clk_register),
     .arst_n(rst_reg_n),
-    .rst_n (reg_rst_n)
+    .rst_n (reg_rst_in_reg_n)
+  );
+
+  pcc_sync u_rst_reg_seen (
+    .clk  (clk_register),
+    .rst_n(1'b1),
+    .d    (reg_rst_in_reg_n),
+    .q    (reg_rst_n)
   );
 
   pcc_reset_sync u_rst_core_reg (
