diff --git a/design.json b/design.json
index 59498af..0b4e3b1 100644
--- a/design.json
+++ b/design.json
@@ -16,6 +16,7 @@
     "rtl/dmap_egress.sv",
     "rtl/dmap_apb.sv",
     "rtl/dmap_regs.sv",
+    "rtl/dmap_checksum.sv",
     "rtl/dmap.sv"
   ],
   "inc": [],
diff --git a/model/dmap_model.py b/model/dmap_model.py
index bb32365..6493b3e 100644
--- a/model/dmap_model.py
+++ b/model/dmap_model.py
@@ -5,6 +5,7 @@ import argparse
 import math
 import os
 import sys
+import zlib
 from pathlib import Path
 
 # We use no BLAS, so stop numpy from starting a thread per core at import.
@@ -20,6 +21,8 @@ ADDR_CTRL = 0x008
 ADDR_STATUS = 0x00C
 ADDR_FRAME_SIZE = 0x010
 ADDR_LINE_PERIOD = 0x014
+ADDR_OUT_CHECKSUM = 0x018
+ADDR_OUT_FRAMES = 0x01C
 ADDR_DETAIL_GAIN = 0x020
 ADDR_DETAIL_CORE = 0x024
 ADDR_HCOEF = 0x040
@@ -46,6 +49,9 @@ ERROR_MASK = 0xFF00
 GRID = 17
 LINE_PERIOD_MAX = 65535
 
+# IEEE 802.3 polynomial 0x04C11DB7, bit-reversed for the right-shifting register
+CRC_POLYNOMIAL = 0xEDB88320
+
 # Timing estimates for what the specification leaves to the implementation.
 # They place APB accesses, resets and IDLE in time. A scenario that keeps APB
 # commands where their timing does not matter gets the same output with any
@@ -203,6 +209,26 @@ def egress(luma, chroma):
     return luma10, chroma10
 
 
+def output_checksum(words, width=20):
+    """CRC-32 of IEEE 802.3 over words of width bits, each shifted in from bit 0.
+
+    zlib runs the same reflected register over bytes taken from bit 0, so the
+    whole bytes of the bit stream go through it and the odd bits go one by one.
+    """
+    words = np.asarray(words, dtype=np.uint64).ravel()
+    shifts = np.arange(width, dtype=np.uint64)
+    register = 0xFFFFFFFF
+    chunk = 32768
+    for start in range(0, len(words), chunk):
+        bits = ((words[start:start + chunk, None] >> shifts) & np.uint64(1)).astype(np.uint8).ravel()
+        whole = len(bits) - len(bits) % 8
+        packed = np.packbits(bits[:whole], bitorder="little").tobytes()
+        register = zlib.crc32(packed, register ^ 0xFFFFFFFF) ^ 0xFFFFFFFF
+        for bit in bits[whole:]:
+            register = (register >> 1) ^ CRC_POLYNOMIAL if (register ^ int(bit)) & 1 else register >> 1
+    return register ^ 0xFFFFFFFF
+
+
 def output_words(luma10, chroma10):
     """Output transfers as 22-bit words: TUSER [21], TLAST [20], TDATA [19:0]."""
     words = (chroma10 << 10) | luma10
@@ -274,6 +300,27 @@ class Frame:
         self.line_start = opened
         self.flush_start = None
         self.output_end = None
+        self.cut = False
+        self.words = None
+        self.checksum = None
+
+    def output(self, taps):
+        """Output words of the frame, (ceil(R/2), W/2), computed once."""
+        if self.words is None:
+            try:
+                self.words = process_frame(self.rows, self.config, taps)
+            except ModelError as error:
+                raise ModelError(f"frame {self.number}: {error}") from None
+        return self.words
+
+    def complete(self):
+        """True when the frame closed on its HEIGHT-th row."""
+        return not self.cut and len(self.rows) == self.height
+
+    def output_checksum(self, taps):
+        if self.checksum is None:
+            self.checksum = output_checksum(self.output(taps) & 0xFFFFF)
+        return self.checksum
 
 
 class Ingress:
@@ -400,8 +447,12 @@ class Ingress:
             self.close(frame, t)
 
     def close_early(self, t):
-        """Close on EARLY_SOF or TIMEOUT: a partial row is completed by fill."""
+        """Close on EARLY_SOF or TIMEOUT: a partial row is completed by fill.
+
+        The frame is cut even when the fill completes its HEIGHT-th row.
+        """
         frame = self.frame
+        frame.cut = True
         if frame.row is not None and frame.count > 0:
             self.end_row(frame, t)
             if self.frame is None:
@@ -456,6 +507,9 @@ class Channel:
         self.table = np.full((GRID, GRID, GRID, 3), -1, dtype=np.int64)
         self.table_files = {}
         self.ingress = Ingress(taps)
+        self.core_resets = []
+        self.register_lines = []
+        self.armed = []
         self.reset_registers()
 
     def reset_registers(self):
@@ -500,7 +554,8 @@ class Channel:
         """Kind of a register: ro, rw, w1c, cfg, cfg_wo, or None when not in the map."""
         fixed = {
             ADDR_ID: "ro", ADDR_TAPS: "ro", ADDR_CTRL: "rw", ADDR_STATUS: "w1c",
-            ADDR_FRAME_SIZE: "cfg", ADDR_LINE_PERIOD: "ro", ADDR_DETAIL_GAIN: "cfg",
+            ADDR_FRAME_SIZE: "cfg", ADDR_LINE_PERIOD: "ro", ADDR_OUT_CHECKSUM: "ro",
+            ADDR_OUT_FRAMES: "ro", ADDR_DETAIL_GAIN: "cfg",
             ADDR_DETAIL_CORE: "cfg", ADDR_TABLE_INDEX: "cfg", ADDR_TABLE_GB: "cfg",
             ADDR_TABLE_R: "cfg", ADDR_TABLE_READ: "cfg_wo",
         }
@@ -592,6 +647,10 @@ class Channel:
             return (config.height << 16) | config.width
         if address == ADDR_LINE_PERIOD:
             return self.ingress.line_period
+        if address == ADDR_OUT_CHECKSUM:
+            return self.output_registers(self.now)[1]
+        if address == ADDR_OUT_FRAMES:
+            return self.output_registers(self.now)[0]
         if address == ADDR_DETAIL_GAIN:
             return (config.gain_edge << 8) | config.gain_flat
         if address == ADDR_DETAIL_CORE:
@@ -640,6 +699,77 @@ class Channel:
             return 0, 0, 0
         return value, 0, 0xFFFFFFFF
 
+    # output checksum
+
+    def output_registers(self, time):
+        """(OUT_FRAMES, OUT_CHECKSUM) in a clk cycle, from the frames whose output ended before it."""
+        since = max((reset for reset in self.core_resets if reset <= time), default=-1)
+        complete = [frame for frame in self.ingress.finished
+                    if frame.complete() and since < frame.output_end < time]
+        if not complete:
+            return 0, 0
+        return len(complete) & 0xFFFF, complete[-1].output_checksum(self.taps)
+
+    def frame_end_near(self, first, last):
+        """A complete frame whose output ends between two cycles, give or take the pipeline estimate."""
+        for frame in self.ingress.finished:
+            if frame.complete() and first - CUT_MARGIN <= frame.output_end <= last + CUT_MARGIN:
+                return frame
+        return None
+
+    def read_output_registers(self):
+        start = self.now
+        frames, first_error, _ = self.apb_read(ADDR_OUT_FRAMES)
+        checksum, checksum_error, _ = self.apb_read(ADDR_OUT_CHECKSUM)
+        again, again_error, _ = self.apb_read(ADDR_OUT_FRAMES)
+        if (first_error, checksum_error, again_error) != (0, 0, 0):
+            self.report("read_output_registers: the reads may meet the core reset")
+        frame = self.frame_end_near(start, self.now)
+        if frame is not None:
+            self.report(f"read_output_registers: output frame {frame.number} ends during the reads")
+        if frames != again:
+            self.report("read_output_registers: OUT_FRAMES changes between the reads")
+        self.register_lines.append((again, checksum))
+
+    def arm_output_registers(self, line):
+        self.register_lines.append(None)
+        self.armed.append((self.now, len(self.register_lines) - 1, line))
+
+    def armed_target(self, start):
+        """The next complete output frame after a cycle, and the frame before it that
+        sends all its lines although it was cut."""
+        lookalike = None
+        for frame in self.ingress.finished:
+            if frame.output_end <= start:
+                continue
+            if frame.complete():
+                return frame, lookalike
+            if lookalike is None and (len(frame.rows) + 1) // 2 == frame.height // 2:
+                lookalike = frame
+        return None, lookalike
+
+    def settle_armed_reads(self, final=False):
+        """Fill in the armed reads whose frame is known, and wait until they are over."""
+        pending = []
+        ready = self.now
+        for start, index, line in self.armed:
+            target, lookalike = self.armed_target(start)
+            if lookalike is not None:
+                self.report(f"read_output_registers_after_frame (line {line}): cut frame {lookalike.number} "
+                            "sends all its lines first")
+            if target is None:
+                if final:
+                    raise ModelError(f"read_output_registers_after_frame (line {line}): no complete frame follows")
+                self.report(f"read_output_registers_after_frame (line {line}): the frame it waits for has not "
+                            "closed before this APB command")
+                pending.append((start, index, line))
+                continue
+            self.register_lines[index] = self.output_registers(target.output_end + 1)
+            ready = max(ready, target.output_end + 1 + self.pclk_cycles(1 + 3 * APB_ACCESS_PCLK))
+        self.armed = pending
+        if not final and ready > self.now:
+            self.advance(ready - self.now)
+
     # tables
 
     def table_file(self, name):
@@ -739,6 +869,7 @@ class Channel:
         self.ingress.advance(self.now)
         length = self.pclk_cycles(cycles)
         if core:
+            self.core_resets.append(self.now)
             self.cut_frames(self.now)
             self.ingress.reset(self.now + length + INPUT_HOLD_AFTER_RESET)
             self.reset_registers()
@@ -764,6 +895,7 @@ class Channel:
         for frame in ingress.finished:
             if frame.output_end > self.now:
                 self.report(f"the scenario ends before output frame {frame.number} has left")
+        self.settle_armed_reads(final=True)
         return ingress.finished
 
 
@@ -797,8 +929,12 @@ def parse_number(text):
     return int(text, 16) if text.lower().startswith("0x") else int(text)
 
 
-def run_scenario(path, taps, tables=None, clk_ps=740, report=None):
-    """Execute a scenario and return its output frames, each (number, words)."""
+def run_scenario(path, taps, tables=None, clk_ps=740, report=None, registers=None):
+    """Execute a scenario and return its output frames, each (number, words).
+
+    A registers list, when given, receives (OUT_FRAMES, OUT_CHECKSUM) for each
+    read_output_registers and read_output_registers_after_frame command.
+    """
     path = Path(path)
     if tables is None:
         tables = path.resolve().parent.parent / "tables"
@@ -815,23 +951,28 @@ def run_scenario(path, taps, tables=None, clk_ps=740, report=None):
         for line_number, text in enumerate(handle, 1):
             tokens = text.split("#", 1)[0].split()
             if tokens:
-                execute(channel, tokens, note)
+                execute(channel, tokens, note, line_number)
     line_number = "end"
-    frames = channel.finish()
-
-    outputs = []
-    for frame in frames:
-        try:
-            words = process_frame(frame.rows, frame.config, taps)
-        except ModelError as error:
-            raise ModelError(f"{path}: frame {frame.number}: {error}") from None
-        outputs.append((frame.number, words))
+    try:
+        frames = channel.finish()
+        outputs = [(frame.number, frame.output(taps)) for frame in frames]
+    except ModelError as error:
+        raise ModelError(f"{path}: {error}") from None
+    if registers is not None:
+        registers.extend(channel.register_lines)
     return outputs, messages
 
 
-def execute(channel, tokens, note):
+# Commands that use the APB, so they wait for armed reads to finish
+APB_COMMANDS = ("apb_write", "apb_read", "status", "load_table", "check_table", "wait_idle",
+                "read_output_registers", "read_output_registers_after_frame")
+
+
+def execute(channel, tokens, note, line=None):
     command, arguments = tokens[0], tokens[1:]
     numbers = lambda: [parse_number(a) for a in arguments]
+    if command in APB_COMMANDS:
+        channel.settle_armed_reads()
     if command == "pclk_ps":
         channel.pclk_ps = numbers()[0]
     elif command == "apb_write":
@@ -865,6 +1006,10 @@ def execute(channel, tokens, note):
         channel.wait_idle(numbers()[0])
     elif command in ("reset_core", "reset_apb", "reset_both"):
         channel.reset(command != "reset_apb", command != "reset_core", numbers()[0])
+    elif command == "read_output_registers":
+        channel.read_output_registers()
+    elif command == "read_output_registers_after_frame":
+        channel.arm_output_registers(line)
     else:
         raise ModelError(f"unknown command {command}")
 
@@ -876,19 +1021,26 @@ def main():
     parser.add_argument("--tables", help="folder of the table files (default: tables beside the case folder)")
     parser.add_argument("--clk-ps", type=int, default=740)
     parser.add_argument("--strict", action="store_true", help="fail where the scenario and the model disagree")
+    parser.add_argument("--registers", help="file for the OUT_FRAMES and OUT_CHECKSUM values that the scenario reads")
     options = parser.parse_args()
     if options.taps not in (4, 6, 8, 10):
         parser.error("TAPS must be 4, 6, 8 or 10")
 
     report = lambda message: print(f"warning: {message}", file=sys.stderr)
+    registers = []
     try:
-        outputs, messages = run_scenario(options.scenario, options.taps, options.tables, options.clk_ps, report)
+        outputs, messages = run_scenario(options.scenario, options.taps, options.tables, options.clk_ps, report,
+                                         registers)
     except (ModelError, OSError) as error:
         print(f"error: {error}", file=sys.stderr)
         return 1
 
     scenario = Path(options.scenario)
-    lines = [f"# Generated by model/dmap_model.py from {scenario.parent.name}/{scenario.name} with TAPS={options.taps}; do not edit"]
+    header = f"# Generated by model/dmap_model.py from {scenario.parent.name}/{scenario.name} with TAPS={options.taps}; do not edit"
+    if options.registers:
+        values = [f"{frames:04x} {checksum:08x}" for frames, checksum in registers]
+        Path(options.registers).write_text("\n".join([header] + values) + "\n")
+    lines = [header]
     for number, words in outputs:
         lines.append(f"# frame {number}")
         lines.extend(f"{word:06x}" for word in words.ravel())
diff --git a/model/test_model.py b/model/test_model.py
index 8bf16eb..71e0987 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -565,6 +565,106 @@ def test_core_reset_cuts_open_frame():
     assert [number for number, _ in outputs] == [0, 2]
 
 
+# Output checksum
+
+def plain_checksum(words, width=20):
+    """The CRC loop of the interface description, bit by bit."""
+    crc = 0xFFFFFFFF
+    for word in words:
+        for i in range(width):
+            if (crc ^ (word >> i)) & 1:
+                crc = (crc >> 1) ^ 0xEDB88320
+            else:
+                crc = crc >> 1
+    return crc ^ 0xFFFFFFFF
+
+
+def test_checksum_worked_example():
+    # two black pixels and two white ones at Cb = 512
+    words = [0x80040, 0x80040, 0x803AC, 0x803AC]
+    assert plain_checksum(words) == 0xB4E50370
+    assert model.output_checksum(words) == 0xB4E50370
+
+
+def test_checksum_check_value():
+    text = list(b"123456789")
+    assert plain_checksum(text, 8) == 0xCBF43926
+    assert model.output_checksum(text, 8) == 0xCBF43926
+
+
+def test_checksum_matches_plain_loop():
+    generator = np.random.default_rng(7)
+    for count in (0, 1, 3, 40, 32771):
+        words = generator.integers(0, 1 << 20, size=count)
+        assert model.output_checksum(words) == plain_checksum(words.tolist())
+
+
+def run_text(lines, taps=TAPS):
+    registers = []
+    with tempfile.TemporaryDirectory() as folder:
+        path = Path(folder) / "scenario.txt"
+        path.write_text("\n".join(lines) + "\n")
+        outputs, messages = model.run_scenario(path, taps, TABLES, registers=registers)
+    return outputs, messages, registers
+
+
+def frame_rows(seed, first, last, period=64):
+    lines = []
+    for y in range(first, last):
+        lines += [f"line 16 {y} {seed} {'sof' if y == 0 else '-'}", f"idle {period - 16}"]
+    return lines
+
+
+def test_cut_frames_change_nothing():
+    lines = [
+        "reset_both 8", "idle 64", "pclk_ps 1500", "load_table identity",
+        "apb_write 0x010 0x00100010 0", "apb_write 0x008 1 0",
+        "read_output_registers",
+        "frame 16 16 1 64 8",
+        "read_output_registers",
+    ]
+    # source lost in the last row: the timeout closes the frame with 16 rows
+    lines += frame_rows(2, 0, 15) + ["line 16 15 2 cut=5", "idle 1500", "read_output_registers"]
+    # early start of frame in row 14: 15 rows, still 8 output lines
+    lines += frame_rows(3, 0, 14) + ["line 16 14 3 tuser=4", "idle 1500", "read_output_registers"]
+    lines += ["read_output_registers_after_frame", "frame 16 16 4 64 8", "read_output_registers"]
+    # core reset with a frame in flight
+    lines += frame_rows(5, 0, 6) + ["reset_core 8", "idle 64", "read_output_registers"]
+    lines += ["apb_write 0x010 0x00100010 0", "apb_write 0x008 1 0", "frame 16 16 6 64 8",
+              "read_output_registers"]
+    outputs, messages, registers = run_text(lines)
+    assert messages == []
+    assert [number for number, _ in outputs] == [0, 1, 2, 4, 6]
+    assert all(words.shape == (8, 8) for _, words in outputs)
+    checksums = {number: plain_checksum((words & 0xFFFFF).ravel().tolist()) for number, words in outputs}
+    assert registers == [
+        (0, 0), (1, checksums[0]), (1, checksums[0]), (1, checksums[0]),
+        (2, checksums[4]), (2, checksums[4]), (0, 0), (1, checksums[6]),
+    ]
+
+
+def test_read_after_frame_waits_for_the_next_complete_frame():
+    lines = [
+        "reset_both 8", "idle 64", "pclk_ps 1500", "load_table identity",
+        "apb_write 0x010 0x00100010 0", "apb_write 0x008 1 0",
+        "read_output_registers_after_frame", "frame 16 16 1 64 8", "frame 16 16 2 64 8",
+        "read_output_registers_after_frame", "frame 16 16 3 64 8", "idle 2000", "apb_write 0x008 0 0",
+    ]
+    outputs, messages, registers = run_text(lines)
+    assert messages == []
+    checksums = [plain_checksum((words & 0xFFFFF).ravel().tolist()) for _, words in outputs]
+    assert registers == [(1, checksums[0]), (3, checksums[2])]
+
+
+def test_output_registers_read_only():
+    channel = Channel(TAPS, TABLES)
+    channel.advance(1000)
+    assert channel.apb_read(model.ADDR_OUT_CHECKSUM)[:2] == (0, 0)
+    assert channel.apb_read(model.ADDR_OUT_FRAMES)[:2] == (0, 0)
+    assert channel.apb_write(model.ADDR_OUT_CHECKSUM, 1) is True
+    assert channel.apb_write(model.ADDR_OUT_FRAMES, 1) is True
+
+
 def main():
     tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
     failed = 0
diff --git a/rtl/dmap.sv b/rtl/dmap.sv
index 510e29e..2cdfba9 100644
--- a/rtl/dmap.sv
+++ b/rtl/dmap.sv
@@ -229,6 +229,26 @@ module dmap #(
     .m_axis_tlast(m_axis_tlast)
   );
 
+  // output checksum
+  logic [31:0] out_checksum;
+  logic [15:0] out_frames;
+
+  dmap_checksum u_checksum (
+    .clk(clk),
+    .srst(srst),
+    .test_enable(test_enable),
+    .cfg_height(cfg_height),
+    .slot_valid(slot_valid),
+    .slot_tag(slot_tag),
+    .error_set(error_set),
+    .m_axis_tdata(m_axis_tdata),
+    .m_axis_tvalid(m_axis_tvalid),
+    .m_axis_tuser(m_axis_tuser),
+    .m_axis_tlast(m_axis_tlast),
+    .out_checksum(out_checksum),
+    .out_frames(out_frames)
+  );
+
   // registers
   logic        req_valid;
   logic [11:0] req_address;
@@ -286,6 +306,8 @@ module dmap #(
     .busy(busy),
     .line_period(line_period),
     .error_set(error_set),
+    .out_checksum(out_checksum),
+    .out_frames(out_frames),
     .tbl_request(tbl_request),
     .tbl_write(tbl_write),
     .tbl_r(tbl_r),
diff --git a/rtl/dmap_checksum.sv b/rtl/dmap_checksum.sv
new file mode 100644
index 0000000..abfc996
--- /dev/null
+++ b/rtl/dmap_checksum.sv
@@ -0,0 +1,162 @@
+// Output checksum of the channel, beside the egress. We follow the output register: a
+// transfer with TUSER restarts the CRC-32 and the line count, and the TLAST of line
+// HEIGHT/2-1 stores the inverted CRC and counts the frame, unless the frame was cut at the
+// ingress. Cut flags are kept for the frame open at the ingress and the one before it, and
+// parity bits of the openings there and the starts at the output tell which one is leaving.
+module dmap_checksum
+  import dmap_pkg::*;
+(
+  input  logic                  clk,
+  input  logic                  srst,
+  input  logic                  test_enable,
+
+  /* verilator lint_off UNUSEDSIGNAL */
+  // HEIGHT is even
+  input  logic [12:0]           cfg_height,
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  input  logic                  slot_valid,
+  /* verilator lint_off UNUSEDSIGNAL */
+  // only the opening of a frame and its early close are watched
+  input  dmap_tag_t             slot_tag,
+  input  logic [ERROR_BITS-1:0] error_set,
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  input  logic [19:0]           m_axis_tdata,
+  input  logic                  m_axis_tvalid,
+  input  logic                  m_axis_tuser,
+  input  logic                  m_axis_tlast,
+
+  output logic [31:0]           out_checksum,
+  output logic [15:0]           out_frames
+);
+
+  localparam logic [31:0] CRC_SEED = 32'hFFFF_FFFF;
+  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB8_8320;
+
+  // IEEE 802.3 CRC, reflected, one 20-bit word shifted in from bit 0
+  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [19:0] word);
+    logic [31:0] value;
+    value = crc;
+    for (int i = 0; i < 20; i++) begin
+      value = {1'b0, value[31:1]} ^ ({32{value[0] ^ word[i]}} & CRC_POLYNOMIAL);
+    end
+    return value;
+  endfunction
+
+  // registers
+  logic [31:0] crc_q;
+  logic [11:0] lines_left_q;
+  logic        output_parity_q;
+  logic        input_parity_q;
+  logic        cut_current_q;
+  logic        cut_previous_q;
+  logic [31:0] checksum_q;
+  logic [15:0] frames_q;
+
+  // events
+  logic        frame_opened;
+  logic        frame_cut;
+  logic        frame_start;
+  logic        line_end;
+  logic        frame_end;
+  logic        leaving_cut;
+  logic        store;
+  logic [31:0] crc_next;
+
+  assign frame_opened = slot_valid & slot_tag.sof;
+  assign frame_cut = error_set[ERR_TIMEOUT] | error_set[ERR_EARLY_SOF];
+  assign frame_start = m_axis_tvalid & m_axis_tuser;
+  assign line_end = m_axis_tvalid & m_axis_tlast;
+
+  // Lines are counted down from HEIGHT/2, so the last line is a compare with a constant.
+  assign frame_end = line_end & (lines_left_q == 12'd1);
+  assign leaving_cut = (input_parity_q == output_parity_q) ? cut_current_q : cut_previous_q;
+  assign store = frame_end & ~leaving_cut;
+
+  assign crc_next = crc_update(m_axis_tuser ? CRC_SEED : crc_q, m_axis_tdata);
+
+  // running CRC
+  logic word_clk;
+
+  dmap_clock_gate u_word_gate (
+    .clk(clk),
+    .enable(m_axis_tvalid),
+    .test_enable(test_enable),
+    .gated_clk(word_clk)
+  );
+
+  always_ff @(posedge word_clk) begin
+    crc_q <= crc_next;
+  end
+
+  // output lines and frame starts
+  logic line_clk;
+
+  dmap_clock_gate u_line_gate (
+    .clk(clk),
+    .enable(frame_start | line_end | srst),
+    .test_enable(test_enable),
+    .gated_clk(line_clk)
+  );
+
+  always_ff @(posedge line_clk) begin
+    if (srst) begin
+      lines_left_q <= '0;
+      output_parity_q <= 1'b0;
+    end else if (frame_start) begin
+      lines_left_q <= cfg_height[12:1];
+      output_parity_q <= ~output_parity_q;
+    end else begin
+      lines_left_q <= lines_left_q - 12'd1;
+    end
+  end
+
+  // ingress openings and cuts
+  logic ingress_clk;
+
+  dmap_clock_gate u_ingress_gate (
+    .clk(clk),
+    .enable(frame_opened | frame_cut | srst),
+    .test_enable(test_enable),
+    .gated_clk(ingress_clk)
+  );
+
+  always_ff @(posedge ingress_clk) begin
+    if (srst) begin
+      input_parity_q <= 1'b0;
+      cut_current_q <= 1'b0;
+      cut_previous_q <= 1'b0;
+    end else if (frame_opened) begin
+      input_parity_q <= ~input_parity_q;
+      cut_current_q <= frame_cut;
+      cut_previous_q <= cut_current_q;
+    end else begin
+      cut_current_q <= 1'b1;
+    end
+  end
+
+  // OUT_CHECKSUM and OUT_FRAMES
+  logic result_clk;
+
+  dmap_clock_gate u_result_gate (
+    .clk(clk),
+    .enable(store | srst),
+    .test_enable(test_enable),
+    .gated_clk(result_clk)
+  );
+
+  always_ff @(posedge result_clk) begin
+    if (srst) begin
+      checksum_q <= '0;
+      frames_q <= '0;
+    end else begin
+      checksum_q <= ~crc_next;
+      frames_q <= frames_q + 16'd1;
+    end
+  end
+
+  assign out_checksum = checksum_q;
+  assign out_frames = frames_q;
+
+endmodule
diff --git a/rtl/dmap_regs.sv b/rtl/dmap_regs.sv
index 9aa8f04..65333e1 100644
--- a/rtl/dmap_regs.sv
+++ b/rtl/dmap_regs.sv
@@ -34,6 +34,8 @@ module dmap_regs #(
   input  logic                   busy,
   input  logic [15:0]            line_period,
   input  logic [7:0]             error_set,
+  input  logic [31:0]            out_checksum,
+  input  logic [15:0]            out_frames,
 
   output logic                   tbl_request,
   output logic                   tbl_write,
@@ -58,6 +60,8 @@ module dmap_regs #(
   localparam int WORD_STATUS = 3;
   localparam int WORD_FRAME_SIZE = 4;
   localparam int WORD_LINE_PERIOD = 5;
+  localparam int WORD_OUT_CHECKSUM = 6;
+  localparam int WORD_OUT_FRAMES = 7;
   localparam int WORD_DETAIL_GAIN = 8;
   localparam int WORD_DETAIL_CORE = 9;
   localparam int WORD_HCOEF = 16;
@@ -100,6 +104,8 @@ module dmap_regs #(
   logic                    is_status;
   logic                    is_frame_size;
   logic                    is_line_period;
+  logic                    is_out_checksum;
+  logic                    is_out_frames;
   logic                    is_detail_gain;
   logic                    is_detail_core;
   logic                    is_table_index;
@@ -120,6 +126,8 @@ module dmap_regs #(
   assign is_status = aligned & (word == 10'(WORD_STATUS));
   assign is_frame_size = aligned & (word == 10'(WORD_FRAME_SIZE));
   assign is_line_period = aligned & (word == 10'(WORD_LINE_PERIOD));
+  assign is_out_checksum = aligned & (word == 10'(WORD_OUT_CHECKSUM));
+  assign is_out_frames = aligned & (word == 10'(WORD_OUT_FRAMES));
   assign is_detail_gain = aligned & (word == 10'(WORD_DETAIL_GAIN));
   assign is_detail_core = aligned & (word == 10'(WORD_DETAIL_CORE));
   assign is_table_index = aligned & (word == 10'(WORD_TABLE_INDEX));
@@ -138,7 +146,7 @@ module dmap_regs #(
 
   assign is_config = is_frame_size | is_detail_gain | is_detail_core | (|is_hcoef) | (|is_vcoef)
                    | is_table_index | is_table_gb | is_table_r | is_table_read;
-  assign is_read_only = is_id | is_taps | is_line_period;
+  assign is_read_only = is_id | is_taps | is_line_period | is_out_checksum | is_out_frames;
   assign is_mapped = is_config | is_read_only | is_ctrl | is_status;
 
   // value checks
@@ -430,6 +438,8 @@ module dmap_regs #(
     read_word |= {32{is_status}} & {16'd0, error_q, 6'd0, busy, idle};
     read_word |= {32{is_frame_size}} & {3'd0, height_q, 3'd0, width_q};
     read_word |= {32{is_line_period}} & {16'd0, line_period};
+    read_word |= {32{is_out_checksum}} & out_checksum;
+    read_word |= {32{is_out_frames}} & {16'd0, out_frames};
     read_word |= {32{is_detail_gain}} & {16'd0, gain_edge_q, gain_flat_q};
     read_word |= {32{is_detail_core}} & {2'd0, edge_threshold_q, 8'd0, core_q};
     for (int k = 0; k < HCOEF_COUNT; k++) begin
diff --git a/tests/unit/dmap_checksum_tb.sv b/tests/unit/dmap_checksum_tb.sv
new file mode 100644
index 0000000..9c92913
--- /dev/null
+++ b/tests/unit/dmap_checksum_tb.sv
@@ -0,0 +1,287 @@
+// Unit testbench of dmap_checksum: complete and cut frames, overlapping frames and reset.
+`timescale 1ns / 1ps
+
+module dmap_checksum_tb;
+  import dmap_pkg::*;
+
+  localparam int LINE_PIXELS = 8;
+  localparam int LINE_BLANK = 6;
+  localparam logic [ERROR_BITS-1:0] CUT_BITS = ERROR_BITS'((1 << ERR_TIMEOUT) | (1 << ERR_EARLY_SOF));
+
+  logic                  clk = 1'b0;
+  logic                  srst = 1'b1;
+  logic [12:0]           cfg_height = 13'd16;
+  logic                  slot_valid = 1'b0;
+  dmap_tag_t             slot_tag = '0;
+  logic [ERROR_BITS-1:0] error_set = '0;
+  logic [19:0]           m_axis_tdata = '0;
+  logic                  m_axis_tvalid = 1'b0;
+  logic                  m_axis_tuser = 1'b0;
+  logic                  m_axis_tlast = 1'b0;
+  logic [31:0]           out_checksum;
+  logic [15:0]           out_frames;
+
+  dmap_checksum dut (
+    .clk(clk),
+    .srst(srst),
+    .test_enable(1'b0),
+    .cfg_height(cfg_height),
+    .slot_valid(slot_valid),
+    .slot_tag(slot_tag),
+    .error_set(error_set),
+    .m_axis_tdata(m_axis_tdata),
+    .m_axis_tvalid(m_axis_tvalid),
+    .m_axis_tuser(m_axis_tuser),
+    .m_axis_tlast(m_axis_tlast),
+    .out_checksum(out_checksum),
+    .out_frames(out_frames)
+  );
+
+  always #5 clk = ~clk;
+
+  // reference CRC, the interface description's loop
+  function automatic logic [31:0] crc_word(logic [31:0] crc, logic [19:0] word, int bits);
+    logic [31:0] value;
+    value = crc;
+    for (int i = 0; i < bits; i++) begin
+      if ((value[0] ^ word[i]) == 1'b1)
+        value = (value >> 1) ^ 32'hEDB8_8320;
+      else
+        value = value >> 1;
+    end
+    return value;
+  endfunction
+
+  int errors = 0;
+  int cycle = 0;
+  int counted = 0;
+  int skipped = 0;
+  int sent_lines = 0;
+
+  // expected registers
+  logic [31:0] expected_checksum = '0;
+  logic [15:0] expected_frames = '0;
+
+  // Inputs change 1 ns after the edge, as register outputs would.
+  task automatic tick();
+    @(posedge clk);
+    #1;
+    cycle++;
+  endtask
+
+  always @(negedge clk) begin
+    if (!srst && (out_checksum !== expected_checksum || out_frames !== expected_frames)) begin
+      $display("ERROR cycle %0d: OUT_FRAMES %h OUT_CHECKSUM %h, expected %h %h", cycle, out_frames,
+               out_checksum, expected_frames, expected_checksum);
+      errors++;
+    end
+  end
+
+  // Ingress events
+  // One process drives the ingress outputs: a requested opening or cut for one cycle, and
+  // otherwise slots without sof and error pulses that cut nothing. Frames are numbered by
+  // their openings, and a cut marks the newest.
+  bit ingress_cut[int];
+  int opened = 0;
+  int started = 0;
+  bit open_request = 1'b0;
+  bit cut_request = 1'b0;
+  int cut_bit = ERR_TIMEOUT;
+
+  always @(posedge clk) begin
+    #1;
+    slot_valid = 1'($urandom());
+    slot_tag = dmap_tag_t'({1'b0, 4'($urandom())});
+    error_set = ERROR_BITS'($urandom()) & ~CUT_BITS;
+    if (srst) begin
+      ingress_cut.delete();
+      opened = 0;
+      started = 0;
+    end else if (open_request) begin
+      slot_valid = 1'b1;
+      slot_tag.sof = 1'b1;
+      ingress_cut[opened] = 1'b0;
+      opened++;
+      open_request = 1'b0;
+    end else if (cut_request) begin
+      error_set[cut_bit] = 1'b1;
+      ingress_cut[opened - 1] = 1'b1;
+      cut_request = 1'b0;
+    end
+  end
+
+  task automatic open_frame();
+    open_request = 1'b1;
+    wait (!open_request);
+  endtask
+
+  task automatic cut_frame(input int error_bit);
+    cut_bit = error_bit;
+    cut_request = 1'b1;
+    wait (!cut_request);
+  endtask
+
+  task automatic at_line(input int line);
+    wait (sent_lines >= line);
+  endtask
+
+  // Output
+  // One transfer every second cycle, TDATA random between them and TUSER and TLAST held.
+  // The n-th frame out is the n-th frame opened, and its last TLAST updates the expected
+  // registers from the cycle after it, unless the frame was cut.
+  task automatic send_frame(input int lines);
+    logic [31:0] crc;
+    if (started >= opened) begin
+      $display("ERROR cycle %0d: output frame without an opening", cycle);
+      errors++;
+      return;
+    end
+    started++;
+    crc = 32'hFFFF_FFFF;
+    sent_lines = 0;
+    for (int y = 0; y < lines; y++) begin
+      for (int x = 0; x < LINE_PIXELS; x++) begin
+        m_axis_tvalid = 1'b1;
+        m_axis_tdata = 20'($urandom());
+        m_axis_tuser = (x == 0) && (y == 0);
+        m_axis_tlast = x == LINE_PIXELS - 1;
+        crc = crc_word(crc, m_axis_tdata, 20);
+        tick();
+        m_axis_tvalid = 1'b0;
+        m_axis_tdata = 20'($urandom());
+        if (x == LINE_PIXELS - 1 && y == int'(cfg_height) / 2 - 1) begin
+          if (ingress_cut[started - 1]) begin
+            skipped++;
+          end else begin
+            expected_checksum = ~crc;
+            expected_frames++;
+            counted++;
+          end
+        end
+        tick();
+      end
+      sent_lines++;
+      repeat (LINE_BLANK)
+        tick();
+    end
+  endtask
+
+  task automatic core_reset();
+    srst = 1'b1;
+    m_axis_tvalid = 1'b0;
+    m_axis_tuser = 1'b0;
+    m_axis_tlast = 1'b0;
+    repeat (3)
+      tick();
+    expected_checksum = '0;
+    expected_frames = '0;
+    srst = 1'b0;
+    tick();
+  endtask
+
+  // the reference against the worked example and the 8-bit check value
+  task automatic check_reference();
+    logic [19:0] example[4] = '{20'h80040, 20'h80040, 20'h803AC, 20'h803AC};
+    string       text = "123456789";
+    logic [31:0] crc;
+    crc = 32'hFFFF_FFFF;
+    foreach (example[i])
+      crc = crc_word(crc, example[i], 20);
+    if (~crc != 32'hB4E5_0370) begin
+      $display("ERROR reference CRC gives %h for the worked example", ~crc);
+      errors++;
+    end
+    crc = 32'hFFFF_FFFF;
+    for (int i = 0; i < text.len(); i++)
+      crc = crc_word(crc, 20'(text[i]), 8);
+    if (~crc != 32'hCBF4_3926) begin
+      $display("ERROR reference CRC gives %h for the check value", ~crc);
+      errors++;
+    end
+  endtask
+
+  initial begin
+    check_reference();
+
+    repeat (3)
+      tick();
+    srst = 1'b0;
+    tick();
+
+    // complete frame, then one cut by a timeout and one by an early start in their last rows
+    open_frame();
+    send_frame(8);
+    open_frame();
+    fork
+      send_frame(8);
+      begin
+        at_line(6);
+        cut_frame(ERR_TIMEOUT);
+      end
+    join
+    open_frame();
+    fork
+      send_frame(8);
+      begin
+        at_line(7);
+        cut_frame(ERR_EARLY_SOF);
+      end
+    join
+
+    // the next frame opens, and is cut, before the last line leaves
+    open_frame();
+    fork
+      send_frame(8);
+      begin
+        at_line(6);
+        open_frame();
+        at_line(7);
+        cut_frame(ERR_EARLY_SOF);
+      end
+    join
+    send_frame(8);
+
+    // a cut frame whose last lines leave after the next opening
+    open_frame();
+    cut_frame(ERR_TIMEOUT);
+    fork
+      send_frame(8);
+      begin
+        at_line(7);
+        open_frame();
+      end
+    join
+    send_frame(8);
+
+    // a short cut frame that leaves after the next opening
+    open_frame();
+    cut_frame(ERR_EARLY_SOF);
+    open_frame();
+    send_frame(1);
+    send_frame(8);
+
+    // another height
+    cfg_height = 13'd20;
+    open_frame();
+    send_frame(10);
+
+    // reset with a frame in flight, then a frame after it
+    open_frame();
+    send_frame(3);
+    core_reset();
+    open_frame();
+    send_frame(10);
+    repeat (5)
+      tick();
+
+    if (errors == 0 && counted == 6 && skipped == 4 && out_frames == 16'd1) begin
+      $display("dmap_checksum_tb: PASS, %0d frames counted, %0d cut frames skipped", counted, skipped);
+    end else begin
+      $display("dmap_checksum_tb: FAIL, %0d errors, %0d frames counted, %0d cut frames skipped", errors,
+               counted, skipped);
+      $fatal(1);
+    end
+    $finish;
+  end
+
+endmodule
diff --git a/tests/unit/dmap_regs_tb.sv b/tests/unit/dmap_regs_tb.sv
index fb6fc1e..37f6501 100644
--- a/tests/unit/dmap_regs_tb.sv
+++ b/tests/unit/dmap_regs_tb.sv
@@ -17,6 +17,8 @@ module dmap_regs_tb;
   localparam logic [11:0] STATUS = 12'h00C;
   localparam logic [11:0] FRAME_SIZE = 12'h010;
   localparam logic [11:0] LINE_PERIOD = 12'h014;
+  localparam logic [11:0] OUT_CHECKSUM = 12'h018;
+  localparam logic [11:0] OUT_FRAMES = 12'h01C;
   localparam logic [11:0] DETAIL_GAIN = 12'h020;
   localparam logic [11:0] DETAIL_CORE = 12'h024;
   localparam logic [11:0] HCOEF = 12'h040;
@@ -79,6 +81,8 @@ module dmap_regs_tb;
   logic [13:0]          cfg_edge_thr;
   logic                 busy = 1'b0;
   logic [15:0]          line_period = 16'hFFFF;
+  logic [31:0]          out_checksum = 32'hC0DE_F00D;
+  logic [15:0]          out_frames = 16'h0123;
   logic [7:0]           error_drive = '0;
   logic [7:0]           error_set;
   logic                 tbl_request;
@@ -110,6 +114,7 @@ module dmap_regs_tb;
     .cfg_vcoef(cfg_vcoef), .cfg_gain_flat(cfg_gain_flat), .cfg_gain_edge(cfg_gain_edge),
     .cfg_core(cfg_core), .cfg_edge_thr(cfg_edge_thr),
     .busy(busy), .line_period(line_period), .error_set(error_set),
+    .out_checksum(out_checksum), .out_frames(out_frames),
     .tbl_request(tbl_request), .tbl_write(tbl_write), .tbl_r(tbl_r), .tbl_g(tbl_g),
     .tbl_b(tbl_b), .tbl_write_data(tbl_write_data), .tbl_done(tbl_done),
     .tbl_read_data(tbl_read_data)
@@ -267,7 +272,8 @@ module dmap_regs_tb;
   endfunction
 
   function automatic logic is_mapped(input logic [11:0] address);
-    return address inside {ID, TAPS_REG, CTRL, STATUS, LINE_PERIOD} || is_config(address);
+    return address inside {ID, TAPS_REG, CTRL, STATUS, LINE_PERIOD, OUT_CHECKSUM, OUT_FRAMES}
+           || is_config(address);
   endfunction
 
   function automatic logic model_idle();
@@ -283,6 +289,8 @@ module dmap_regs_tb;
       STATUS: word = {16'd0, model_errors, 6'd0, busy, model_idle()};
       FRAME_SIZE: word = {3'd0, model_height, 3'd0, model_width};
       LINE_PERIOD: word = {16'd0, line_period};
+      OUT_CHECKSUM: word = out_checksum;
+      OUT_FRAMES: word = {16'd0, out_frames};
       DETAIL_GAIN: word = {16'd0, model_gain_edge, model_gain_flat};
       DETAIL_CORE: word = {2'd0, model_edge_thr, 8'd0, model_core};
       TABLE_INDEX: word = {11'd0, model_r, 3'd0, model_g, 3'd0, model_b};
@@ -310,7 +318,7 @@ module dmap_regs_tb;
     if (!write) begin
       return address == TABLE_READ;
     end
-    if (address inside {ID, TAPS_REG, LINE_PERIOD}) begin
+    if (address inside {ID, TAPS_REG, LINE_PERIOD, OUT_CHECKSUM, OUT_FRAMES}) begin
       return 1'b1;
     end
     if (is_config(address) && !model_idle()) begin
@@ -483,6 +491,7 @@ module dmap_regs_tb;
     STEP_ERRORS,
     STEP_CLASH,
     STEP_LINE_PERIOD,
+    STEP_OUTPUT,
     STEP_CHECK,
     STEP_MARK,
     STEP_COUNT,
@@ -541,6 +550,13 @@ module dmap_regs_tb;
           @(posedge clk);
           @(posedge pclk);
         end
+        STEP_OUTPUT: begin
+          @(posedge clk);
+          out_checksum <= next.data;
+          out_frames <= ~next.data[31:16];
+          @(posedge clk);
+          @(posedge pclk);
+        end
         STEP_CHECK: begin
           check_outputs();
         end
@@ -633,13 +649,15 @@ module dmap_regs_tb;
     end
     write(HCOEF + 12'(4 * HCOEF_COUNT), 32'h5);
     write(VCOEF + 12'(4 * TAPS), 32'h5);
-    write(12'h018, 32'h5);
+    write(12'h028, 32'h5);
     write(12'hFFC, 32'h5);
 
     // read-only and write-only
     write(ID, 32'h0);
     write(TAPS_REG, 32'hF);
     write(LINE_PERIOD, 32'h1234);
+    write(OUT_CHECKSUM, 32'h0);
+    write(OUT_FRAMES, 32'h1);
     read(TABLE_READ);
 
     // values
@@ -748,6 +766,13 @@ module dmap_regs_tb;
     read(STATUS);
     step(STEP_LINE_PERIOD, $urandom());
     read(LINE_PERIOD);
+    for (int k = 0; k < 2; k++) begin
+      step(STEP_OUTPUT, $urandom());
+      read(OUT_FRAMES);
+      read(OUT_CHECKSUM);
+      write(OUT_CHECKSUM, $urandom());
+      read(OUT_CHECKSUM);
+    end
   endfunction
 
   function automatic void plan_commit();
