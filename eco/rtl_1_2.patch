--- a/rtl/pcc_adc_fifo.sv
+++ b/rtl/pcc_adc_fifo.sv
@@ -22,6 +22,7 @@
   logic [3:0] wr_gray;
   logic [3:0] rd_gray_in_wr;
 
+  logic       rd_peer_held_n;
   logic       rd_clear_n;
   logic [3:0] rd_bin;
   logic [3:0] rd_bin_next;
@@ -61,7 +62,16 @@
   assign full = wr_gray == {~rd_gray_in_wr[3:2], rd_gray_in_wr[1:0]};
 
   // read side
-  assign rd_clear_n = rd_rst_n && rd_peer_rst_n;
+  // The write side clears its pointer at its first clock edge in reset, which after a short
+  // rst_adc_n pulse can come after the read side's view of that reset has ended. The read side
+  // stays clear for two more of its own edges, so it never takes the old pointer.
+  pcc_reset_sync u_rd_peer_hold (
+    .clk   (rd_clk),
+    .arst_n(rd_peer_rst_n),
+    .rst_n (rd_peer_held_n)
+  );
+
+  assign rd_clear_n = rd_rst_n && rd_peer_held_n;
   assign rd_bin_next = rd_bin + 4'd1;
 
   always_ff @(posedge rd_clk) begin
--- a/rtl/pcc_regs.sv
+++ b/rtl/pcc_regs.sv
@@ -167,9 +167,12 @@
   end
 
   // result crossing
+  // The synchronizer holds the core toggle's reset value while the core reset is seen here. A
+  // core reset clears the toggle within a clk_core cycle, and a shorter hold would let that change
+  // arrive after the mask below ends and count as a sweep.
   pcc_sync u_held_sync (
     .clk  (clk),
-    .rst_n(1'b1),
+    .rst_n(core_rst_n),
     .d    (held_toggle),
     .q    (held_sync)
   );
