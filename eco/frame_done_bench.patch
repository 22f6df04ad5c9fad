--- a/tb/dmap_tb.sv	2026-12-26 22:18:51.746204973 +0000
+++ b/tb/dmap_tb.sv	2026-12-26 22:18:22.311459709 +0000
@@ -18,6 +18,7 @@
   localparam logic [11:0] ADDRESS_TABLE_R = 12'h0E8;
   localparam logic [11:0] ADDRESS_TABLE_READ = 12'h0EC;
   localparam logic [31:0] ID_VALUE = 32'h444D4150;
+  localparam logic [31:0] FRAME_DONE = 32'h0001_0000;
   localparam int TABLE_ENTRIES = 4913;
   localparam int HEIGHT_RESET = 2160;
 
@@ -38,6 +39,8 @@
   localparam int OP_STATUS = 13;
   localparam int OP_READ_REGISTERS = 14;
   localparam int OP_READ_REGISTERS_AFTER_FRAME = 15;
+  localparam int OP_STATUS_AFTER_FRAME = 16;
+  localparam int OP_CLEAR_AT_FRAME_END = 17;
 
   // limits of the bench itself
   localparam int APB_WAIT_LIMIT = 200;
@@ -388,6 +391,8 @@
         "status": begin op = OP_STATUS; expected_words = 3; end
         "read_output_registers": begin op = OP_READ_REGISTERS; expected_words = 1; end
         "read_output_registers_after_frame": begin op = OP_READ_REGISTERS_AFTER_FRAME; expected_words = 1; end
+        "status_after_frame": begin op = OP_STATUS_AFTER_FRAME; expected_words = 3; end
+        "clear_at_frame_end": begin op = OP_CLEAR_AT_FRAME_END; expected_words = 2; end
         default: fail($sformatf("%s line %0d: unknown command %s", path, source_line, words[0]));
       endcase
       if (words.size() != expected_words) begin
@@ -429,6 +434,11 @@
       if (op == OP_RESET_CORE || op == OP_RESET_BOTH) begin
         core_reset_thresholds.push_back(sofs);
       end
+      // From release 1.5 on every STATUS read of a scenario must compare FRAME_DONE.
+      if (((op == OP_STATUS || op == OP_STATUS_AFTER_FRAME) && (arguments[0] & FRAME_DONE) == 0) ||
+          (op == OP_APB_READ && 12'(arguments[0]) == ADDRESS_STATUS && (arguments[2] & FRAME_DONE) == 0)) begin
+        fail($sformatf("%s line %0d: the STATUS read leaves FRAME_DONE (bit 16) out of its mask", path, source_line));
+      end
       // Each register read takes the next line of registers.txt.
       if (op == OP_READ_REGISTERS || op == OP_READ_REGISTERS_AFTER_FRAME) begin
         arguments[0] = longint'(register_reads);
@@ -439,6 +449,7 @@
         OP_IDLE, OP_WAIT_IDLE: watchdog_ns += arguments[0] * period_ns;
         OP_APB_WRITE, OP_APB_READ, OP_STATUS: watchdog_ns += 20 * pclk_ns;
         OP_READ_REGISTERS, OP_READ_REGISTERS_AFTER_FRAME: watchdog_ns += 60 * pclk_ns;
+        OP_STATUS_AFTER_FRAME, OP_CLEAR_AT_FRAME_END: watchdog_ns += 40 * pclk_ns;
         OP_LOAD_TABLE: watchdog_ns += (2 * TABLE_ENTRIES + 1) * 20 * pclk_ns;
         OP_CHECK_TABLE: watchdog_ns += 4 * TABLE_ENTRIES * 20 * pclk_ns;
         OP_RESET_CORE, OP_RESET_APB, OP_RESET_BOTH: watchdog_ns += (arguments[0] + 4) * pclk_ns;
@@ -634,6 +645,33 @@
   int core_resets = 0;
   longint complete_frames = 0;
   real complete_ns = 0.0;
+  int last_lines_started = 0;
+  bit crc_line_start = 1'b0;
+
+  // FRAME_DONE, from the frames that the bench counts
+  // complete_frames at the last core reset or the start of the last accepted write of 1 to
+  // bit 16. The bench counts too many frames, never too few, so a set bit with no frame
+  // counted since then is always an error.
+  longint frame_done_base = 0;
+  longint frame_done_clear_cycle = -1;
+  longint frame_done_update_cycle = -1;
+  int frame_done_meetings = 0;
+  int frame_done_clears_before = 0;
+  int frame_done_clears_after = 0;
+
+  // The register file's signals exist in the RTL alone. The RTL runs in Verilator, and the
+  // netlist and power runs in the four-state simulator see the ports only. DMAP_TB_INTERNAL
+  // turns the check on in any simulator, and DMAP_TB_PORTS_ONLY turns it off.
+`ifdef VERILATOR
+`ifndef DMAP_TB_PORTS_ONLY
+`define DMAP_TB_INTERNAL
+`endif
+`endif
+`ifdef DMAP_TB_INTERNAL
+  localparam bit FRAME_DONE_INTERNAL = 1'b1;
+`else
+  localparam bit FRAME_DONE_INTERNAL = 1'b0;
+`endif
 
   // CRC-32 of IEEE 802.3, reflected: each word is shifted in from bit 0
   function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [19:0] data, input int bits);
@@ -676,10 +714,15 @@
       crc_open = 1'b1;
       crc_line = 0;
       crc_value = 32'hFFFFFFFF;
+      crc_line_start = 1'b1;
     end
     if (!crc_open) begin
       return 1'b0;
     end
+    if (crc_line_start && crc_line == output_height / 2 - 1) begin
+      last_lines_started++;
+    end
+    crc_line_start = word[20];
     crc_value = crc_update(crc_value, word[19:0], 20);
     if (!word[20]) begin
       return 1'b0;
@@ -804,6 +847,7 @@
       own_checksum = '0;
       output_height = HEIGHT_RESET;
       core_resets++;
+      frame_done_base = complete_frames;
     end
     if (core_low_edges == 5) begin
       reset_reached();
@@ -854,6 +898,75 @@
     end
   end
 
+`ifdef DMAP_TB_INTERNAL
+  // FRAME_DONE against the register file's own signals, cycle by cycle
+  // The signals are sampled at the falling edge, where every register has settled.
+  bit internal_known = 1'b0;
+  logic internal_update;
+  logic internal_clear;
+  logic internal_srst;
+  logic internal_done;
+  logic [15:0] internal_frames;
+
+  always @(negedge clk) begin
+    logic update;
+    logic clear;
+    logic srst;
+    logic done;
+    logic [15:0] frames;
+    bit counted;
+    update = dut.u_checksum.out_update;
+    clear = dut.u_regs.frame_done_clear;
+    srst = dut.u_regs.srst;
+    done = dut.u_regs.frame_done_q;
+    frames = dut.u_checksum.out_frames;
+    if (!armed || $isunknown({update, clear, srst, done, frames})) begin
+      internal_known = 1'b0;
+    end else begin
+      if (internal_known && internal_srst && done) begin
+        fail($sformatf("FRAME_DONE (u_regs.frame_done_q) still 1 in cycle %0d, after a cycle of core reset", cycle));
+      end
+      if (internal_known && !internal_srst) begin
+        counted = frames == internal_frames + 16'd1;
+        if (internal_update !== counted) begin
+          fail($sformatf("u_checksum.out_update was %b in cycle %0d, but OUT_FRAMES went from %04h to %04h", internal_update,
+                         cycle - 1, internal_frames, frames));
+        end
+        if (counted && internal_clear) begin
+          frame_done_meetings++;
+          $display("a write of 1 to STATUS[16] meets the store of frame %0d in cycle %0d, FRAME_DONE %b", frames,
+                   cycle - 1, done);
+        end
+        if (counted && !done) begin
+          fail($sformatf("FRAME_DONE (u_regs.frame_done_q) 0 in cycle %0d, in which OUT_FRAMES went from %04h to %04h%s",
+                         cycle, internal_frames, frames, internal_clear ? "; the write of 1 in the store's cycle cleared it, but the set must win" : ""));
+        end
+        if (!counted && done && !internal_done) begin
+          fail($sformatf("FRAME_DONE (u_regs.frame_done_q) rose in cycle %0d, but OUT_FRAMES stayed at %04h", cycle, frames));
+        end
+        if (!counted && internal_clear && done) begin
+          fail($sformatf("FRAME_DONE (u_regs.frame_done_q) still 1 in cycle %0d, after a write of 1 to STATUS[16]", cycle));
+        end
+        if (!counted && !internal_clear && internal_done && !done) begin
+          fail($sformatf("FRAME_DONE (u_regs.frame_done_q) fell in cycle %0d with no write of 1 and no core reset", cycle));
+        end
+      end
+      if (update) begin
+        frame_done_update_cycle = cycle;
+      end
+      if (clear) begin
+        frame_done_clear_cycle = cycle;
+      end
+      internal_known = 1'b1;
+    end
+    internal_update = update;
+    internal_clear = clear;
+    internal_srst = srst;
+    internal_done = done;
+    internal_frames = frames;
+  end
+`endif
+
   // video source
   logic [35:0] idle_data = 36'h5_3C2A_9B17;
   bit apb_at_edge = 1'b0;
@@ -1025,12 +1138,31 @@
     if (error !== expected_error) begin
       fail($sformatf("APB read %03h: PSLVERR %0d, expected %0d", address, error, expected_error));
     end
+    if (address == ADDRESS_STATUS && mask[16] && read_data[16] !== expected_data[16]) begin
+      fail($sformatf("STATUS read: FRAME_DONE %b, expected %b (STATUS %08h)", read_data[16], expected_data[16],
+                     read_data));
+    end
     if ((read_data & mask) !== (expected_data & mask)) begin
       fail($sformatf("APB read %03h: %08h under mask %08h, expected %08h", address, read_data, mask,
                      expected_data & mask));
     end
   endtask
 
+  function automatic void check_frame_done_seen(input logic [31:0] data, input string place);
+    if (data[16] === 1'b1 && complete_frames == frame_done_base) begin
+      fail($sformatf("%s: STATUS %08h has FRAME_DONE set, but no complete frame has left since the last core reset or write of 1 to bit 16",
+                     place, data));
+    end
+  endfunction
+
+  // An accepted write of 1 to bit 16 restarts the count from the frames counted before it began.
+  function automatic void note_status_write(input logic [11:0] address, input logic [31:0] data, input bit error,
+                                            input longint frames_before);
+    if (address == ADDRESS_STATUS && data[16] && !error) begin
+      frame_done_base = frames_before;
+    end
+  endfunction
+
   // tables
   string table_names[$];
   logic [35:0] table_entries[$];
@@ -1357,6 +1489,139 @@
     join_none
   endtask
 
+  function automatic string frame_done_message(input string place, input logic [31:0] read_data, input logic [31:0] mask,
+                                                input logic [31:0] value);
+    if ((read_data[16] !== value[16]) && mask[16]) begin
+      return $sformatf("%s: FRAME_DONE %b, expected %b (STATUS %08h)", place, read_data[16], value[16], read_data);
+    end
+    return $sformatf("%s: STATUS %08h under mask %08h, expected %08h", place, read_data, mask, value & mask);
+  endfunction
+
+  // A STATUS read in the first access after a complete frame's last HD pixel, as the armed
+  // output register reads, must see FRAME_DONE set with OUT_FRAMES.
+  task automatic armed_status_read(input logic [31:0] mask, input logic [31:0] value, input int source_line,
+                                   input longint start);
+    logic [31:0] read_data;
+    bit error;
+    int waits;
+    string place;
+    wait (complete_frames > start);
+    register_state = REGISTERS_READING;
+    place = $sformatf("armed STATUS read of scenario line %0d", source_line);
+    if (pclk_rise_ns + pclk_period_ns - $realtime < 0.002) begin
+      fail($sformatf("%s: a pclk edge falls within 2 ps of the frame's end", place));
+    end
+    #0.001;
+    apb_cycle(1'b0, ADDRESS_STATUS, 32'h0, read_data, error, waits);
+    $display("output frame ended at %0.3f ns, %s ended at %0.3f ns: STATUS %08h", complete_ns, place, $realtime,
+             read_data);
+    if (error !== 1'b0) begin
+      fail($sformatf("%s: PSLVERR %0d", place, error));
+    end
+    if ((read_data & mask) !== (value & mask)) begin
+      fail(frame_done_message(place, read_data, mask, value));
+    end
+    check_frame_done_seen(read_data, place);
+    register_state = REGISTERS_IDLE;
+  endtask
+
+  task automatic arm_status_read(input logic [31:0] mask, input logic [31:0] value);
+    if (!armed) begin
+      fail("status_after_frame before the first core reset");
+    end
+    register_state = REGISTERS_ARMED;
+    fork
+      armed_status_read(mask, value, current_source_line, complete_frames);
+    join_none
+  endtask
+
+  // A write of 1 to bit 16, set up a given number of cycles after the first HD pixel of the
+  // last line of the next output frame, and a STATUS read after that frame's end. The store
+  // wins where both meet: a write that lands in or before the cycle of the store leaves the
+  // bit set, and a later one clears it. At the ports, a write that completed before the frame's
+  // last HD pixel must leave it set and one set up after it must clear it. The register file's
+  // own signals give the exact cycle where they are compiled in.
+  task automatic armed_frame_done_clear(input int delay, input int source_line, input int start_lines,
+                                        input longint start_frames);
+    logic [31:0] read_data;
+    bit error;
+    int waits;
+    real setup_ns;
+    real ready_ns;
+    longint frames_before;
+    bit expected;
+    bit expected_known;
+    string place;
+    string landing;
+    wait (last_lines_started > start_lines);
+    register_state = REGISTERS_READING;
+    place = $sformatf("clear_at_frame_end of scenario line %0d", source_line);
+    frame_done_clear_cycle = -1;
+    frame_done_update_cycle = -1;
+    repeat (delay) clk_step();
+    if (pclk_rise_ns + pclk_period_ns - $realtime < 0.002) begin
+      #0.003;
+    end
+    #0.001;
+    setup_ns = $realtime;
+    frames_before = complete_frames;
+    apb_cycle(1'b1, ADDRESS_STATUS, FRAME_DONE, read_data, error, waits);
+    ready_ns = pclk_rise_ns;
+    if (error !== 1'b0) begin
+      fail($sformatf("%s: the write of 1 to STATUS[16] gave PSLVERR %0d", place, error));
+    end
+    note_status_write(ADDRESS_STATUS, FRAME_DONE, error, frames_before);
+    wait (complete_frames > start_frames);
+    if (pclk_rise_ns + pclk_period_ns - $realtime < 0.002) begin
+      #0.003;
+    end
+    #0.001;
+    apb_cycle(1'b0, ADDRESS_STATUS, 32'h0, read_data, error, waits);
+    if (error !== 1'b0) begin
+      fail($sformatf("%s: the STATUS read gave PSLVERR %0d", place, error));
+    end
+    expected_known = 1'b1;
+    if (FRAME_DONE_INTERNAL) begin
+      if (frame_done_clear_cycle < 0 || frame_done_update_cycle < 0) begin
+        fail($sformatf("%s: no write of 1 or no store seen in the register file", place));
+      end
+      expected = frame_done_clear_cycle <= frame_done_update_cycle;
+      landing = $sformatf("the write landed %0d cycles after the store", frame_done_clear_cycle - frame_done_update_cycle);
+    end else if (ready_ns <= complete_ns) begin
+      expected = 1'b1;
+      landing = "the write completed before the frame's last HD pixel";
+    end else if (setup_ns > complete_ns) begin
+      expected = 1'b0;
+      landing = "the write was set up after the frame's last HD pixel";
+    end else begin
+      expected_known = 1'b0;
+      expected = read_data[16];
+      landing = "the write overlapped the frame's last HD pixel";
+    end
+    $display("%s: delay %0d, %s, FRAME_DONE reads %b", place, delay, landing, read_data[16]);
+    if (expected_known && read_data[16] !== expected) begin
+      fail($sformatf("%s: FRAME_DONE %b after the frame, expected %b because %s", place, read_data[16], expected,
+                     landing));
+    end
+    check_frame_done_seen(read_data, place);
+    if (read_data[16] === 1'b1) begin
+      frame_done_clears_before++;
+    end else begin
+      frame_done_clears_after++;
+    end
+    register_state = REGISTERS_IDLE;
+  endtask
+
+  task automatic arm_frame_done_clear(input int delay);
+    if (!armed) begin
+      fail("clear_at_frame_end before the first core reset");
+    end
+    register_state = REGISTERS_ARMED;
+    fork
+      armed_frame_done_clear(delay, current_source_line, last_lines_started, complete_frames);
+    join_none
+  endtask
+
   task automatic wait_register_reads();
     wait (register_state == REGISTERS_IDLE);
   endtask
@@ -1364,10 +1629,17 @@
   task automatic wait_idle(input longint limit);
     logic [31:0] read_data;
     longint start;
+    bit done_seen;
     quiet_video();
     start = cycle;
+    done_seen = 1'b0;
     forever begin
       apb_read(ADDRESS_STATUS, 32'h0, 32'h0, 1'b0, read_data);
+      check_frame_done_seen(read_data, "wait_idle");
+      if (done_seen && read_data[16] !== 1'b1) begin
+        fail($sformatf("wait_idle: FRAME_DONE fell while STATUS was polled (STATUS %08h)", read_data));
+      end
+      done_seen = read_data[16] === 1'b1;
       if (read_data[0]) begin
         break;
       end
@@ -1591,6 +1863,7 @@
     logic [31:0] read_data;
     longint first_cycle;
     longint last_cycle;
+    longint frames_before;
     op = command_op[index];
     argument = command_argument[index];
     if (!(op inside {OP_IDLE, OP_LINE, OP_FRAME, OP_WORKLOAD})) begin
@@ -1606,7 +1879,9 @@
       end
       OP_APB_WRITE: begin
         quiet_video();
+        frames_before = complete_frames;
         apb_write(12'(argument[0]), 32'(argument[1]), argument[2] != 0);
+        note_status_write(12'(argument[0]), 32'(argument[1]), argument[2] != 0, frames_before);
         if (12'(argument[0]) == ADDRESS_FRAME_SIZE && argument[2] == 0) begin
           output_height = int'((argument[1] >> 16) & 64'h1FFF);
         end
@@ -1614,10 +1889,14 @@
       OP_APB_READ: begin
         quiet_video();
         apb_read(12'(argument[0]), 32'(argument[1]), 32'(argument[2]), argument[3] != 0, read_data);
+        if (12'(argument[0]) == ADDRESS_STATUS && argument[3] == 0) begin
+          check_frame_done_seen(read_data, $sformatf("STATUS read of scenario line %0d", current_source_line));
+        end
       end
       OP_STATUS: begin
         quiet_video();
         apb_read(ADDRESS_STATUS, 32'(argument[1]), 32'(argument[0]), 1'b0, read_data);
+        check_frame_done_seen(read_data, $sformatf("STATUS read of scenario line %0d", current_source_line));
       end
       OP_LOAD_TABLE: begin
         quiet_video();
@@ -1650,6 +1929,8 @@
         read_output_registers(int'(argument[0]));
       end
       OP_READ_REGISTERS_AFTER_FRAME: arm_register_reads(int'(argument[0]));
+      OP_STATUS_AFTER_FRAME: arm_status_read(32'(argument[0]), 32'(argument[1]));
+      OP_CLEAR_AT_FRAME_END: arm_frame_done_clear(int'(argument[0]));
       default: fail("unknown command");
     endcase
   endtask
@@ -1730,6 +2011,14 @@
     if (test == "reset_core_hblank" && (held_line_resets == 0 || first_accesses_refused == 0)) begin
       fail("no core reset fell while the output held a line's TLAST, with an access in the first pclk cycle after it");
     end
+    $display("writes of 1 to FRAME_DONE at a frame's end: %0d left it set, %0d cleared it, %0d met the store in its cycle",
+             frame_done_clears_before, frame_done_clears_after, frame_done_meetings);
+    if (test == "frame_done" && (frame_done_clears_before == 0 || frame_done_clears_after == 0)) begin
+      fail("no write of 1 to FRAME_DONE landed on each side of a frame's store");
+    end
+    if (test == "frame_done" && FRAME_DONE_INTERNAL && frame_done_meetings == 0) begin
+      fail("no write of 1 to FRAME_DONE met a frame's store in its cycle");
+    end
     $display("FIGURE cycles %0d", cycle);
     $display("BENCH PASS");
     $finish;
--- a/model/dmap_model.py	2026-12-26 22:18:51.751166242 +0000
+++ b/model/dmap_model.py	2026-12-26 21:58:16.256337237 +0000
@@ -45,6 +45,7 @@
 SHORT_VBLANK = 1 << 14
 NO_SOF = 1 << 15
 ERROR_MASK = 0xFF00
+FRAME_DONE = 1 << 16
 
 GRID = 17
 LINE_PERIOD_MAX = 65535
@@ -510,6 +511,8 @@
         self.core_resets = []
         self.register_lines = []
         self.armed = []
+        # first and last cycle in which the last write of 1 to FRAME_DONE may have landed
+        self.done_clear = (-1, -1)
         self.reset_registers()
 
     def reset_registers(self):
@@ -546,8 +549,28 @@
             known |= 1
         if self.ingress.busy(self.now):
             value |= 2
+        done = self.frame_done(self.now)
+        if done is None:
+            known &= ~FRAME_DONE
+        elif done:
+            value |= FRAME_DONE
         return value, known
 
+    def frame_done(self, time):
+        """FRAME_DONE in a clk cycle: True, False, or None where the pipeline depth decides.
+
+        A complete frame sets it as its output ends, and a core reset or a write of 1 clears it.
+        """
+        since = max((reset for reset in self.core_resets if reset <= time), default=-1)
+        first, last = self.done_clear
+        ends = [frame.output_end for frame in self.ingress.finished
+                if frame.complete() and since < frame.output_end]
+        if any(max(last, since) + CUT_MARGIN < end < time - CUT_MARGIN for end in ends):
+            return True
+        if any(first - CUT_MARGIN <= end <= last + CUT_MARGIN or abs(end - time) <= CUT_MARGIN for end in ends):
+            return None
+        return any(max(last, since) < end < time for end in ends)
+
     # APB
 
     def decode(self, address):
@@ -680,6 +703,8 @@
             self.report(f"write 0x{address:03X} = 0x{data:X}: model expects PSLVERR = {int(not allowed)}")
         if allowed:
             self.apply_write(address, data)
+            if address == ADDR_STATUS and data & FRAME_DONE:
+                self.done_clear = (start, self.now)
         return not allowed
 
     def apb_read(self, address):
@@ -733,7 +758,16 @@
 
     def arm_output_registers(self, line):
         self.register_lines.append(None)
-        self.armed.append((self.now, len(self.register_lines) - 1, line))
+        self.armed.append((self.now, "registers", len(self.register_lines) - 1, line))
+
+    def arm_status(self, mask, data, line):
+        """A STATUS read in the first access after the next complete frame's end, where the
+        model knows FRAME_DONE alone."""
+        self.armed.append((self.now, "status", (mask, data), line))
+
+    def arm_frame_done_clear(self, line):
+        """A write of 1 to FRAME_DONE that lands near the next complete frame's end."""
+        self.armed.append((self.now, "clear", None, line))
 
     def armed_target(self, start):
         """The next complete output frame after a cycle, and the frame before it that
@@ -752,20 +786,31 @@
         """Fill in the armed reads whose frame is known, and wait until they are over."""
         pending = []
         ready = self.now
-        for start, index, line in self.armed:
+        names = {"registers": "read_output_registers_after_frame", "status": "status_after_frame",
+                 "clear": "clear_at_frame_end"}
+        for start, kind, item, line in self.armed:
+            name = names[kind]
             target, lookalike = self.armed_target(start)
             if lookalike is not None:
-                self.report(f"read_output_registers_after_frame (line {line}): cut frame {lookalike.number} "
-                            "sends all its lines first")
+                self.report(f"{name} (line {line}): cut frame {lookalike.number} sends all its lines first")
             if target is None:
                 if final:
-                    raise ModelError(f"read_output_registers_after_frame (line {line}): no complete frame follows")
-                self.report(f"read_output_registers_after_frame (line {line}): the frame it waits for has not "
-                            "closed before this APB command")
-                pending.append((start, index, line))
+                    raise ModelError(f"{name} (line {line}): no complete frame follows")
+                self.report(f"{name} (line {line}): the frame it waits for has not closed before this APB command")
+                pending.append((start, kind, item, line))
                 continue
-            self.register_lines[index] = self.output_registers(target.output_end + 1)
-            ready = max(ready, target.output_end + 1 + self.pclk_cycles(1 + 3 * APB_ACCESS_PCLK))
+            if kind == "registers":
+                self.register_lines[item] = self.output_registers(target.output_end + 1)
+                accesses = 3
+            elif kind == "status":
+                mask, data = item
+                if mask & ~data & FRAME_DONE:
+                    self.report(f"{name} (line {line}): model expects FRAME_DONE = 1")
+                accesses = 1
+            else:
+                self.done_clear = (target.output_end - CUT_MARGIN, target.output_end + CUT_MARGIN)
+                accesses = 2
+            ready = max(ready, target.output_end + 1 + self.pclk_cycles(1 + accesses * APB_ACCESS_PCLK))
         self.armed = pending
         if not final and ready > self.now:
             self.advance(ready - self.now)
@@ -965,7 +1010,8 @@
 
 # Commands that use the APB, so they wait for armed reads to finish
 APB_COMMANDS = ("apb_write", "apb_read", "status", "load_table", "check_table", "wait_idle",
-                "read_output_registers", "read_output_registers_after_frame")
+                "read_output_registers", "read_output_registers_after_frame", "status_after_frame",
+                "clear_at_frame_end")
 
 
 def execute(channel, tokens, note, line=None):
@@ -1010,6 +1056,11 @@
         channel.read_output_registers()
     elif command == "read_output_registers_after_frame":
         channel.arm_output_registers(line)
+    elif command == "status_after_frame":
+        mask, data = numbers()
+        channel.arm_status(mask, data, line)
+    elif command == "clear_at_frame_end":
+        channel.arm_frame_done_clear(line)
     else:
         raise ModelError(f"unknown command {command}")
 
