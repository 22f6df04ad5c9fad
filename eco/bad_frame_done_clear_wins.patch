--- a/rtl/dmap_regs.sv
+++ b/rtl/dmap_regs.sv
@@ -242,7 +242,7 @@
     if (srst) begin
       frame_done_q <= 1'b0;
     end else begin
-      frame_done_q <= out_update;
+      frame_done_q <= out_update & ~frame_done_clear;
     end
   end
 
