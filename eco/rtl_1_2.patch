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
