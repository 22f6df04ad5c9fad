--- a/rtl/dmap.sv
+++ b/rtl/dmap.sv
@@ -241,6 +241,7 @@
   // output checksum
   logic [31:0] out_checksum;
   logic [15:0] out_frames;
+  logic        out_update;
 
   dmap_checksum u_checksum (
     .clk(clk),
@@ -255,7 +256,8 @@
     .rounded_first(rounded_first),
     .rounded_last(rounded_last),
     .out_checksum(out_checksum),
-    .out_frames(out_frames)
+    .out_frames(out_frames),
+    .out_update(out_update)
   );
 
   // registers
@@ -317,6 +319,7 @@
     .error_set(error_set),
     .out_checksum(out_checksum),
     .out_frames(out_frames),
+    .out_update(out_update),
     .tbl_request(tbl_request),
     .tbl_write(tbl_write),
     .tbl_r(tbl_r),
--- a/rtl/dmap_checksum.sv
+++ b/rtl/dmap_checksum.sv
@@ -30,7 +30,8 @@
   input  logic                  rounded_last,
 
   output logic [31:0]           out_checksum,
-  output logic [15:0]           out_frames
+  output logic [15:0]           out_frames,
+  output logic                  out_update
 );
 
   localparam logic [31:0] CRC_SEED = 32'hFFFF_FFFF;
@@ -203,5 +204,6 @@
 
   assign out_checksum = checksum_q;
   assign out_frames = frames_q;
+  assign out_update = store;
 
 endmodule
--- a/rtl/dmap_regs.sv
+++ b/rtl/dmap_regs.sv
@@ -36,6 +36,7 @@
   input  logic [7:0]             error_set,
   input  logic [31:0]            out_checksum,
   input  logic [15:0]            out_frames,
+  input  logic                   out_update,
 
   output logic                   tbl_request,
   output logic                   tbl_write,
@@ -220,6 +221,31 @@
     end
   end
 
+  // frame done event
+  // A frame stored in the same cycle as a write of 1 to the bit keeps it set, so that
+  // software never loses a frame that completes while it clears the last one.
+  logic frame_done_q;
+  logic frame_done_clear;
+  logic frame_done_clk;
+
+  assign frame_done_clear = write & is_status & req_write_data[16];
+
+  // The gate's test enable is tied low, since the register is in no scan chain.
+  dmap_clock_gate u_frame_done_gate (
+    .clk(clk),
+    .enable(out_update | frame_done_clear | srst),
+    .test_enable(1'b0),
+    .gated_clk(frame_done_clk)
+  );
+
+  always_ff @(posedge frame_done_clk) begin
+    if (srst) begin
+      frame_done_q <= 1'b0;
+    end else begin
+      frame_done_q <= out_update;
+    end
+  end
+
   // frame size
   logic frame_size_clk;
 
@@ -435,7 +461,7 @@
     read_word = {32{is_id}} & ID_VALUE;
     read_word |= {32{is_taps}} & 32'(TAPS);
     read_word |= {32{is_ctrl}} & {31'd0, run_q};
-    read_word |= {32{is_status}} & {16'd0, error_q, 6'd0, busy, idle};
+    read_word |= {32{is_status}} & {15'd0, frame_done_q, error_q, 6'd0, busy, idle};
     read_word |= {32{is_frame_size}} & {3'd0, height_q, 3'd0, width_q};
     read_word |= {32{is_line_period}} & {16'd0, line_period};
     read_word |= {32{is_out_checksum}} & out_checksum;
