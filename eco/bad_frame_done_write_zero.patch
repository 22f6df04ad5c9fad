--- a/rtl/dmap_regs.sv
+++ b/rtl/dmap_regs.sv
@@ -228,7 +228,7 @@
   logic frame_done_clear;
   logic frame_done_clk;
 
-  assign frame_done_clear = write & is_status & req_write_data[16];
+  assign frame_done_clear = write & is_status;
 
   // The gate's test enable is tied low, since the register is in no scan chain.
   dmap_clock_gate u_frame_done_gate (
