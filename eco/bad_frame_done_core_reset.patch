--- a/rtl/dmap_regs.sv
+++ b/rtl/dmap_regs.sv
@@ -233,7 +233,7 @@
   // The gate's test enable is tied low, since the register is in no scan chain.
   dmap_clock_gate u_frame_done_gate (
     .clk(clk),
-    .enable(out_update | frame_done_clear | srst),
+    .enable(out_update | frame_done_clear),
     .test_enable(1'b0),
     .gated_clk(frame_done_clk)
   );
