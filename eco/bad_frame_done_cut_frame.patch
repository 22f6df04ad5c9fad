--- a/rtl/dmap_checksum.sv
+++ b/rtl/dmap_checksum.sv
@@ -204,6 +204,6 @@
 
   assign out_checksum = checksum_q;
   assign out_frames = frames_q;
-  assign out_update = store;
+  assign out_update = frame_end;
 
 endmodule
