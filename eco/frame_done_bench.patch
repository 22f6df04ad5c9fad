--- a/tb/dmap_tb.sv
+++ b/tb/dmap_tb.sv
@@ -1,4 +1,4 @@
-// Top-level testbench of dmap: runs tests/cases/<test>/scenario.txt and checks it against expected.hex and registers.txt
+// Top-level testbench of dmap: runs tests/cases/<test>/scenario.txt, then that of each +then case, and checks them against expected.hex and registers.txt
 module dmap_tb;
 
   timeunit 1ns;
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
@@ -273,6 +276,10 @@
   int register_reads = 0;
   real watchdog_ns = 0.0;
 
+  // Cases of one run follow each other, so each case's frames and resets are numbered on from
+  // the starts of frame of the cases before it.
+  int case_sofs_base = 0;
+
   function automatic bit parse_flags(input string text, input longint width, output int count,
                                      output int tlast_at, output int tuser_at, output int gap_at,
                                      output int gap_cycles, output bit sof);
@@ -388,6 +395,8 @@
         "status": begin op = OP_STATUS; expected_words = 3; end
         "read_output_registers": begin op = OP_READ_REGISTERS; expected_words = 1; end
         "read_output_registers_after_frame": begin op = OP_READ_REGISTERS_AFTER_FRAME; expected_words = 1; end
+        "status_after_frame": begin op = OP_STATUS_AFTER_FRAME; expected_words = 3; end
+        "clear_at_frame_end": begin op = OP_CLEAR_AT_FRAME_END; expected_words = 2; end
         default: fail($sformatf("%s line %0d: unknown command %s", path, source_line, words[0]));
       endcase
       if (words.size() != expected_words) begin
@@ -427,7 +436,12 @@
         watchdog_ns += (arguments[1] + arguments[4]) * arguments[3] * period_ns;
       end
       if (op == OP_RESET_CORE || op == OP_RESET_BOTH) begin
-        core_reset_thresholds.push_back(sofs);
+        core_reset_thresholds.push_back(case_sofs_base + sofs);
+      end
+      // From release 1.5 on every STATUS read of a scenario must compare FRAME_DONE.
+      if (((op == OP_STATUS || op == OP_STATUS_AFTER_FRAME) && (arguments[0] & FRAME_DONE) == 0) ||
+          (op == OP_APB_READ && 12'(arguments[0]) == ADDRESS_STATUS && (arguments[2] & FRAME_DONE) == 0)) begin
+        fail($sformatf("%s line %0d: the STATUS read leaves FRAME_DONE (bit 16) out of its mask", path, source_line));
       end
       // Each register read takes the next line of registers.txt.
       if (op == OP_READ_REGISTERS || op == OP_READ_REGISTERS_AFTER_FRAME) begin
@@ -439,6 +453,7 @@
         OP_IDLE, OP_WAIT_IDLE: watchdog_ns += arguments[0] * period_ns;
         OP_APB_WRITE, OP_APB_READ, OP_STATUS: watchdog_ns += 20 * pclk_ns;
         OP_READ_REGISTERS, OP_READ_REGISTERS_AFTER_FRAME: watchdog_ns += 60 * pclk_ns;
+        OP_STATUS_AFTER_FRAME, OP_CLEAR_AT_FRAME_END: watchdog_ns += 40 * pclk_ns;
         OP_LOAD_TABLE: watchdog_ns += (2 * TABLE_ENTRIES + 1) * 20 * pclk_ns;
         OP_CHECK_TABLE: watchdog_ns += 4 * TABLE_ENTRIES * 20 * pclk_ns;
         OP_RESET_CORE, OP_RESET_APB, OP_RESET_BOTH: watchdog_ns += (arguments[0] + 4) * pclk_ns;
@@ -457,6 +472,7 @@
     end
     $fclose(file);
     $display("scenario %s: %0d commands, %0d starts of frame", path, command_op.size(), sofs);
+    case_sofs_base += sofs;
   endtask
 
   // expected output
@@ -466,7 +482,7 @@
   int expected_column[$];
   int frame_expected_count[int];
 
-  task automatic load_expected(input string path);
+  task automatic load_expected(input string path, input int frame_base);
     int file;
     int frame;
     int line;
@@ -491,7 +507,7 @@
       source_line++;
       if (text.len() > 0 && text.getc(0) == "#") begin
         if ($sscanf(text, "# frame %d", value) == 1) begin
-          frame = int'(value);
+          frame = frame_base + int'(value);
           line = 0;
           column = 0;
           if (!frame_expected_count.exists(frame)) begin
@@ -634,6 +650,20 @@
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
+  string frame_done_base_event = "start";
+  logic [31:0] last_status_write = '0;
+  int frame_done_clears_before = 0;
+  int frame_done_clears_after = 0;
+  int frame_done_overlaps = 0;
+
 
   // CRC-32 of IEEE 802.3, reflected: each word is shifted in from bit 0
   function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [19:0] data, input int bits);
@@ -676,10 +706,15 @@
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
@@ -804,6 +839,9 @@
       own_checksum = '0;
       output_height = HEIGHT_RESET;
       core_resets++;
+      frame_done_base = complete_frames;
+      frame_done_base_event = "core reset";
+      frame_done_reset();
     end
     if (core_low_edges == 5) begin
       reset_reached();
@@ -954,9 +992,104 @@
     end
   endfunction
 
+  // FRAME_DONE against OUT_FRAMES, at the ports
+  // The bit and OUT_FRAMES change in the same clk cycle, so the bench follows OUT_FRAMES at the
+  // last write of 1 to bit 16 or core reset. Where that value is known, a STATUS read with the
+  // bit set means that a later OUT_FRAMES read shows another count, and an OUT_FRAMES read with
+  // another count means that a later STATUS read shows the bit set. The ports cannot show the
+  // exact cycle of the set, nor which of a write of 1 and a store came first when the write
+  // lands within the few cycles of the APB crossing around the store. The register file's unit
+  // testbench checks those cycle by cycle.
+  int apb_resets = 0;
+  bit frame_done_count_known = 1'b0;
+  logic [15:0] frame_done_count = '0;
+  bit frame_done_seen_set = 1'b0;
+  bit frame_done_count_moved = 1'b0;
+  bit frames_read_known = 1'b0;
+  logic [15:0] frames_read_value = '0;
+  longint frames_read_count = 0;
+  int frames_read_resets = 0;
+  int frame_done_pairs = 0;
+
+  always @(negedge presetn) begin
+    apb_resets++;
+  end
+
+  function automatic void frame_done_reset();
+    frame_done_count_known = 1'b1;
+    frame_done_count = '0;
+    frame_done_seen_set = 1'b0;
+    frame_done_count_moved = 1'b0;
+    frames_read_known = 1'b0;
+  endfunction
+
+  function automatic void frame_done_access(input bit write, input logic [11:0] address, input logic [31:0] data,
+                                            input logic [31:0] read_data, input bit error, input bit reset_met,
+                                            input longint frames_at_setup);
+    if (write && address == ADDRESS_STATUS && !error) begin
+      last_status_write = data;
+    end
+    if (error) begin
+      return;
+    end
+    if (reset_met) begin
+      if (write && address == ADDRESS_STATUS && data[16]) begin
+        frame_done_count_known = 1'b0;
+      end
+      return;
+    end
+
+    // A write of 1 keeps the count known where no frame has left since the last OUT_FRAMES read began.
+    if (write && address == ADDRESS_STATUS && data[16]) begin
+      frame_done_count_known = frames_read_known && frames_read_resets == core_resets &&
+                               frames_read_count == complete_frames;
+      frame_done_count = frames_read_value;
+      frame_done_seen_set = 1'b0;
+      frame_done_count_moved = 1'b0;
+    end
+
+    if (!write && address == ADDRESS_OUT_FRAMES) begin
+      frames_read_known = 1'b1;
+      frames_read_value = read_data[15:0];
+      frames_read_count = frames_at_setup;
+      frames_read_resets = core_resets;
+      if (frame_done_count_known && frame_done_seen_set && read_data[15:0] == frame_done_count) begin
+        fail($sformatf("OUT_FRAMES reads %04h after a STATUS read with FRAME_DONE set, the same count as at the last %s",
+                       read_data[15:0], frame_done_base_event));
+      end
+      if (frame_done_count_known && frame_done_seen_set) begin
+        frame_done_pairs++;
+      end
+      if (frame_done_count_known && read_data[15:0] != frame_done_count) begin
+        frame_done_count_moved = 1'b1;
+      end
+    end
+
+    if (!write && address == ADDRESS_STATUS && frame_done_count_known) begin
+      if (frame_done_count_moved) begin
+        frame_done_pairs++;
+      end
+      if (frame_done_count_moved && read_data[16] !== 1'b1) begin
+        fail($sformatf("STATUS read: FRAME_DONE 0 (STATUS %08h), but an OUT_FRAMES read before it showed %04h, not the %04h of the last %s; last STATUS write %08h",
+                       read_data, frames_read_value, frame_done_count, frame_done_base_event, last_status_write));
+      end
+      if (read_data[16] === 1'b1) begin
+        frame_done_seen_set = 1'b1;
+      end
+    end
+  endfunction
+
   // The transfer's setup starts at once: the next pclk edge takes it.
   task automatic apb_cycle(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int waits);
+    longint frames_at_setup;
+    int core_resets_at_setup;
+    int apb_resets_at_setup;
+    bit reset_at_setup;
+    frames_at_setup = complete_frames;
+    core_resets_at_setup = core_resets;
+    apb_resets_at_setup = apb_resets;
+    reset_at_setup = rst_n !== 1'b1 || presetn !== 1'b1;
     apb_psel = 1'b1;
     apb_penable = 1'b0;
     apb_pwrite = write;
@@ -979,6 +1112,9 @@
     error = apb_sampled_error;
     apb_psel = 1'b0;
     apb_penable = 1'b0;
+    frame_done_access(write, address, data, read_data, error,
+                      reset_at_setup || rst_n !== 1'b1 || presetn !== 1'b1 || core_resets != core_resets_at_setup ||
+                      apb_resets != apb_resets_at_setup, frames_at_setup);
   endtask
 
   // An access set up before the first pclk edge after a core reset alone starts while the reset
@@ -1025,12 +1161,33 @@
     if (error !== expected_error) begin
       fail($sformatf("APB read %03h: PSLVERR %0d, expected %0d", address, error, expected_error));
     end
+    if (address == ADDRESS_STATUS && mask[16] && read_data[16] !== expected_data[16]) begin
+      fail($sformatf("STATUS read: FRAME_DONE %b, expected %b (STATUS %08h); %0d frames sent whole since the last %s, last STATUS write %08h",
+                     read_data[16], expected_data[16], read_data, complete_frames - frame_done_base,
+                     frame_done_base_event, last_status_write));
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
+      frame_done_base_event = "write of 1 to bit 16";
+    end
+  endfunction
+
   // tables
   string table_names[$];
   logic [35:0] table_entries[$];
@@ -1357,6 +1514,131 @@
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
+  // last line of the next output frame, and a STATUS read after that frame's end. A write that
+  // completed before the frame's last HD pixel must leave the bit set, and one set up after it
+  // must clear it. A write that overlaps the pixel may do either, because the ports do not show
+  // the cycle in which it lands. The register file's unit testbench checks that cycle.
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
+    if (ready_ns <= complete_ns) begin
+      expected = 1'b1;
+      landing = "the write completed before the frame's last HD pixel";
+    end else if (setup_ns > complete_ns) begin
+      expected = 1'b0;
+      landing = "the write was set up after the frame's last HD pixel";
+    end else begin
+      expected_known = 1'b0;
+      expected = read_data[16];
+      landing = "the write overlapped the frame's last HD pixel";
+      frame_done_overlaps++;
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
@@ -1364,10 +1646,17 @@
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
@@ -1591,6 +1880,7 @@
     logic [31:0] read_data;
     longint first_cycle;
     longint last_cycle;
+    longint frames_before;
     op = command_op[index];
     argument = command_argument[index];
     if (!(op inside {OP_IDLE, OP_LINE, OP_FRAME, OP_WORKLOAD})) begin
@@ -1606,7 +1896,9 @@
       end
       OP_APB_WRITE: begin
         quiet_video();
+        frames_before = complete_frames;
         apb_write(12'(argument[0]), 32'(argument[1]), argument[2] != 0);
+        note_status_write(12'(argument[0]), 32'(argument[1]), argument[2] != 0, frames_before);
         if (12'(argument[0]) == ADDRESS_FRAME_SIZE && argument[2] == 0) begin
           output_height = int'((argument[1] >> 16) & 64'h1FFF);
         end
@@ -1614,10 +1906,14 @@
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
@@ -1650,6 +1946,8 @@
         read_output_registers(int'(argument[0]));
       end
       OP_READ_REGISTERS_AFTER_FRAME: arm_register_reads(int'(argument[0]));
+      OP_STATUS_AFTER_FRAME: arm_status_read(32'(argument[0]), 32'(argument[1]));
+      OP_CLEAR_AT_FRAME_END: arm_frame_done_clear(int'(argument[0]));
       default: fail("unknown command");
     endcase
   endtask
@@ -1668,22 +1966,110 @@
     return {source.substr(0, cut - 1), "tests/cases/"};
   endfunction
 
+  // The cases of a run, and where each one's commands, transfers and register reads end
+  string case_names[$];
+  int case_command_end[$];
+  int case_expected_end[$];
+  int case_register_end[$];
+
+  task automatic load_case(input string cases, input string name);
+    int frame_base;
+    frame_base = case_sofs_base;
+    load_scenario({cases, name, "/scenario.txt"});
+    load_expected({cases, name, "/expected.hex"}, frame_base);
+    load_registers({cases, name, "/registers.txt"});
+    case_names.push_back(name);
+    case_command_end.push_back(command_op.size());
+    case_expected_end.push_back(expected_word.size());
+    case_register_end.push_back(register_reads);
+  endtask
+
+  // Ends one case: the video goes quiet, armed reads finish, and the case's own counts must hold.
+  int line_resets_before = 0;
+  int held_resets_before = 0;
+  int refused_before = 0;
+  int clears_before_before = 0;
+  int clears_after_before = 0;
+  int overlaps_before = 0;
+
+  task automatic finish_case(input int index);
+    string name;
+    name = case_names[index];
+    quiet_video();
+    idle_cycles(16);
+    current_source_line = 0;
+    if (register_state == REGISTERS_ARMED) begin
+      fail("armed output register reads never started: no complete frame followed them");
+    end
+    wait_register_reads();
+
+    if (expected_index != case_expected_end[index]) begin
+      fail($sformatf("missing output in case %s: %0d of %0d expected transfers received, next in frame %0d line %0d column %0d",
+                     name, expected_index, case_expected_end[index], expected_frame[expected_index],
+                     expected_line[expected_index], expected_column[expected_index]));
+    end
+    if (register_reads_done != case_register_end[index]) begin
+      fail($sformatf("%0d of %0d output register reads were made by the end of case %s", register_reads_done,
+                     case_register_end[index], name));
+    end
+    $display("case %s: core resets in the middle of an output line: %0d", name, output_line_resets - line_resets_before);
+    if (name == "reset_core" && output_line_resets == line_resets_before) begin
+      fail("no core reset fell in the middle of an output line");
+    end
+    $display("case %s: core resets while the output held a line's TLAST: %0d", name, held_line_resets - held_resets_before);
+    $display("case %s: accesses in the first pclk cycle after a core reset, refused at once: %0d", name,
+             first_accesses_refused - refused_before);
+    if (name == "reset_core_hblank" && (held_line_resets == held_resets_before || first_accesses_refused == refused_before)) begin
+      fail("no core reset fell while the output held a line's TLAST, with an access in the first pclk cycle after it");
+    end
+    $display("case %s: writes of 1 to FRAME_DONE at a frame's end: %0d left it set, %0d cleared it, %0d overlapped the frame's last HD pixel",
+             name, frame_done_clears_before - clears_before_before, frame_done_clears_after - clears_after_before,
+             frame_done_overlaps - overlaps_before);
+    if (name == "frame_done" && (frame_done_clears_before == clears_before_before || frame_done_clears_after == clears_after_before)) begin
+      fail("no write of 1 to FRAME_DONE landed on each side of a frame's store");
+    end
+    line_resets_before = output_line_resets;
+    held_resets_before = held_line_resets;
+    refused_before = first_accesses_refused;
+    clears_before_before = frame_done_clears_before;
+    clears_after_before = frame_done_clears_after;
+    overlaps_before = frame_done_overlaps;
+  endtask
+
+  // +test=NAME runs one case, and +then=NAME[,NAME] more after it in the same simulation.
+  // Each case starts with its own reset of both domains, at the pclk period of 10 ns.
   initial begin
     string test;
+    string more;
     string cases;
+    string names[$];
     real limit_ns;
+    int first;
     cases = case_folder();
     if (!$value$plusargs("test=%s", test)) begin
       fail("no +test=NAME given");
     end
-    $display("test %s, clk period %0.3f ns", test, period_ns);
-    load_scenario({cases, test, "/scenario.txt"});
-    load_expected({cases, test, "/expected.hex"});
-    load_registers({cases, test, "/registers.txt"});
+    names.push_back(test);
+    if ($value$plusargs("then=%s", more)) begin
+      first = 0;
+      for (int position = 0; position <= more.len(); position++) begin
+        if (position == more.len() || more.getc(position) == ",") begin
+          if (position == first) begin
+            fail($sformatf("empty case name in +then=%s", more));
+          end
+          names.push_back(more.substr(first, position - 1));
+          first = position + 1;
+        end
+      end
+    end
+    foreach (names[index]) begin
+      $display("test %s, clk period %0.3f ns", names[index], period_ns);
+      load_case(cases, names[index]);
+    end
     crc_self_test();
 
     // watchdog
-    limit_ns = 2.0 * watchdog_ns + 20000.0;
+    limit_ns = 2.0 * watchdog_ns + 20000.0 * names.size();
     if ($test$plusargs("sweep_resets")) begin
       limit_ns += 3.0 * ($ceil(70.0 / period_ns) * 600.0 + $ceil(10.5 / period_ns) * 90.0);
     end
@@ -1697,39 +2083,24 @@
     if ($test$plusargs("sweep_resets")) begin
       sweep_resets();
     end
-    foreach (command_op[index]) begin
-      run_command(index);
-    end
-    quiet_video();
-    idle_cycles(16);
-    current_source_line = 0;
-    if (register_state == REGISTERS_ARMED) begin
-      fail("armed output register reads never started: no complete frame followed them");
+    first = 0;
+    foreach (case_names[index]) begin
+      if (index > 0) begin
+        $display("case %s from cycle %0d", case_names[index], cycle);
+        pclk_period_ns = 10.0;
+      end
+      for (int command = first; command < case_command_end[index]; command++) begin
+        run_command(command);
+      end
+      first = case_command_end[index];
+      finish_case(index);
     end
-    wait_register_reads();
 
-    // transfer count
-    if (expected_index != expected_word.size()) begin
-      fail($sformatf("missing output: %0d of %0d expected transfers received, next in frame %0d line %0d column %0d",
-                     expected_index, expected_word.size(), expected_frame[expected_index],
-                     expected_line[expected_index], expected_column[expected_index]));
-    end
     $display("transfers: %0d received, %0d matched, %0d dropped around core resets", received_count,
              expected_index, dropped_count);
-    $display("core resets in the middle of an output line: %0d", output_line_resets);
     $display("output register reads: %0d, of which %0d also matched the bench's own CRC", register_reads_done,
              register_reads_own);
-    if (register_reads_done != register_reads) begin
-      fail($sformatf("%0d of %0d output register reads were made", register_reads_done, register_reads));
-    end
-    if (test == "reset_core" && output_line_resets == 0) begin
-      fail("no core reset fell in the middle of an output line");
-    end
-    $display("core resets while the output held a line's TLAST: %0d", held_line_resets);
-    $display("accesses in the first pclk cycle after a core reset, refused at once: %0d", first_accesses_refused);
-    if (test == "reset_core_hblank" && (held_line_resets == 0 || first_accesses_refused == 0)) begin
-      fail("no core reset fell while the output held a line's TLAST, with an access in the first pclk cycle after it");
-    end
+    $display("FRAME_DONE compared with OUT_FRAMES at the ports: %0d reads", frame_done_pairs);
     $display("FIGURE cycles %0d", cycle);
     $display("BENCH PASS");
     $finish;
--- a/tests/unit/dmap_regs_tb.sv
+++ b/tests/unit/dmap_regs_tb.sv
@@ -83,6 +83,7 @@
   logic [15:0]          line_period = 16'hFFFF;
   logic [31:0]          out_checksum = 32'hC0DE_F00D;
   logic [15:0]          out_frames = 16'h0123;
+  logic                 out_update;
   logic [7:0]           error_drive = '0;
   logic [7:0]           error_set;
   logic                 tbl_request;
@@ -114,7 +115,7 @@
     .cfg_vcoef(cfg_vcoef), .cfg_gain_flat(cfg_gain_flat), .cfg_gain_edge(cfg_gain_edge),
     .cfg_core(cfg_core), .cfg_edge_thr(cfg_edge_thr),
     .busy(busy), .line_period(line_period), .error_set(error_set),
-    .out_checksum(out_checksum), .out_frames(out_frames),
+    .out_checksum(out_checksum), .out_frames(out_frames), .out_update(out_update),
     .tbl_request(tbl_request), .tbl_write(tbl_write), .tbl_r(tbl_r), .tbl_g(tbl_g),
     .tbl_b(tbl_b), .tbl_write_data(tbl_write_data), .tbl_done(tbl_done),
     .tbl_read_data(tbl_read_data)
@@ -139,6 +140,48 @@
   assign error_set = error_drive
                    | ({8{clash_armed & req_valid & req_write & (req_address == STATUS)}} & clash_bits);
 
+  // frame done pulses
+  // out_update pulses alone, at random, or in the cycle in which the register file takes a
+  // STATUS read or write, or in the cycle after a STATUS write. A cycle model follows
+  // STATUS.FRAME_DONE from the same signals, and each STATUS read must show the model's bit
+  // as it was in the cycle of the read's request.
+  logic update_drive = 1'b0;
+  logic update_random = 1'b0;
+  logic update_on_read = 1'b0;
+  logic update_on_write = 1'b0;
+  logic update_after_write = 1'b0;
+  logic status_written = 1'b0;
+  logic model_done = 1'b0;
+  logic done_at_read = 1'b0;
+  logic status_read;
+  logic status_write;
+
+  assign status_read = req_valid & ~req_write & (req_address == STATUS);
+  assign status_write = req_valid & req_write & (req_address == STATUS);
+  logic update_chance = 1'b0;
+
+  always @(posedge clk) begin
+    update_chance <= update_random & ($urandom_range(0, 3) == 0);
+  end
+
+  assign out_update = update_drive | update_chance
+                    | (update_on_read & status_read) | (update_on_write & status_write)
+                    | (update_after_write & status_written);
+
+  always @(posedge clk) begin
+    status_written <= status_write;
+    if (status_read) begin
+      done_at_read <= model_done;
+    end
+    if (srst) begin
+      model_done <= 1'b0;
+    end else if (out_update) begin
+      model_done <= 1'b1;
+    end else if (status_write & req_write_data[16]) begin
+      model_done <= 1'b0;
+    end
+  end
+
   // table stub
   // Answers each port request after one to six cycles with the entry's old value.
   logic [35:0] stub_table [ENTRIES];
@@ -456,6 +499,8 @@
     penable <= 1'b0;
   endtask
 
+  logic [31:0] last_status = '0;
+
   // One access checked against the model, which is then updated.
   task automatic access(input logic [11:0] address, input logic write, input logic [31:0] data);
     logic [31:0] read_data;
@@ -464,6 +509,10 @@
     logic        refused = model_refuses(address, write, data);
     logic [31:0] expected = refused ? 32'd0 : model_read(address);
     transfer(address, write, data, read_data, error, completed);
+    if (!write && !refused && address == STATUS) begin
+      expected[16] = done_at_read;
+      last_status = read_data;
+    end
     if (!completed) begin
       fail("access abandoned outside an APB reset");
     end
@@ -495,7 +544,11 @@
     STEP_CHECK,
     STEP_MARK,
     STEP_COUNT,
-    STEP_TABLE
+    STEP_TABLE,
+    STEP_UPDATE,
+    STEP_UPDATE_MODE,
+    STEP_DONE,
+    STEP_APB_RESET
   } action_t;
 
   typedef struct {
@@ -519,6 +572,14 @@
     plan.push_back('{action, 12'd0, data});
   endfunction
 
+  // The last STATUS read must show FRAME_DONE as given, for the reason named.
+  string done_reasons[$];
+
+  function automatic void expect_done(input logic value, input string reason);
+    step(STEP_DONE, {31'd0, value});
+    done_reasons.push_back(reason);
+  endfunction
+
   task automatic execute();
     while (plan.size() > 0) begin
       step_t next = plan.pop_front();
@@ -560,6 +621,34 @@
         STEP_CHECK: begin
           check_outputs();
         end
+        STEP_UPDATE: begin
+          @(posedge clk);
+          update_drive <= 1'b1;
+          @(posedge clk);
+          update_drive <= 1'b0;
+          @(posedge pclk);
+        end
+        STEP_UPDATE_MODE: begin
+          @(posedge clk);
+          update_on_read <= next.data[0];
+          update_on_write <= next.data[1];
+          update_after_write <= next.data[2];
+          update_random <= next.data[3];
+          @(posedge pclk);
+        end
+        STEP_DONE: begin
+          string reason = done_reasons.pop_front();
+          if (last_status[16] !== next.data[0]) begin
+            fail($sformatf("STATUS read: FRAME_DONE %b, expected %b %s", last_status[16], next.data[0], reason));
+          end
+        end
+        STEP_APB_RESET: begin
+          presetn = 1'b0;
+          #(reset_length());
+          presetn = 1'b1;
+          idle_pclk(4);
+          @(posedge pclk);
+        end
         STEP_MARK: begin
           marked_requests = stub_requests;
         end
@@ -775,6 +864,75 @@
     end
   endfunction
 
+  // FRAME_DONE, with out_update placed on the cycles of STATUS accesses
+  function automatic void plan_frame_done();
+    // set by a pulse, kept by writes of 0 and of the other bits, cleared by a write of 1
+    read(STATUS);
+    expect_done(1'b0, "after the reset");
+    step(STEP_UPDATE, 0);
+    read(STATUS);
+    expect_done(1'b1, "after a pulse of out_update");
+    write(STATUS, 32'h0000_0000);
+    read(STATUS);
+    expect_done(1'b1, "after a write of 0");
+    write(STATUS, 32'hFFFE_FFFF);
+    read(STATUS);
+    expect_done(1'b1, "after a write of 1 to every other bit");
+    write(STATUS, 32'h0001_0000);
+    read(STATUS);
+    expect_done(1'b0, "after a write of 1 alone");
+    write(STATUS, 32'h0001_0000);
+    read(STATUS);
+    expect_done(1'b0, "after a second write of 1");
+
+    // a read taken in the cycle of the pulse shows the old bit, and the next read shows it set
+    step(STEP_UPDATE_MODE, 32'h1);
+    read(STATUS);
+    step(STEP_UPDATE_MODE, 32'h0);
+    expect_done(1'b0, "in a read taken in the cycle of out_update");
+    read(STATUS);
+    expect_done(1'b1, "in the read after the one taken in the cycle of out_update");
+
+    // a write of 1 in the cycle of the pulse leaves the bit set, from set and from clear
+    step(STEP_UPDATE_MODE, 32'h2);
+    write(STATUS, 32'h0001_0000);
+    step(STEP_UPDATE_MODE, 32'h0);
+    read(STATUS);
+    expect_done(1'b1, "after a write of 1 in the cycle of out_update, from set");
+    write(STATUS, 32'h0001_0000);
+    read(STATUS);
+    expect_done(1'b0, "after a write of 1 alone");
+    step(STEP_UPDATE_MODE, 32'h2);
+    write(STATUS, 32'h0001_FF00);
+    step(STEP_UPDATE_MODE, 32'h0);
+    read(STATUS);
+    expect_done(1'b1, "after a write of 1 in the cycle of out_update, from clear");
+
+    // a pulse in the cycle after a write of 1 sets the bit again
+    step(STEP_UPDATE_MODE, 32'h4);
+    write(STATUS, 32'h0001_0000);
+    step(STEP_UPDATE_MODE, 32'h0);
+    read(STATUS);
+    expect_done(1'b1, "after out_update in the cycle after a write of 1");
+
+    // presetn leaves the bit, and srst clears it
+    step(STEP_APB_RESET, 0);
+    read(STATUS);
+    expect_done(1'b1, "after an APB reset");
+
+    // pulses at random against STATUS accesses, checked by the cycle model alone
+    step(STEP_UPDATE_MODE, 32'h8);
+    for (int i = 0; i < 60; i++) begin
+      if ($urandom_range(0, 1) == 1) begin
+        write(STATUS, {15'd0, 1'($urandom()), 16'($urandom())});
+      end else begin
+        read(STATUS);
+      end
+    end
+    step(STEP_UPDATE_MODE, 32'h0);
+    step(STEP_UPDATE, 0);
+  endfunction
+
   function automatic void plan_commit();
     write(TABLE_GB, $urandom());
     write(TABLE_R, $urandom());
@@ -1018,6 +1176,8 @@
     model_reset();
     read(DETAIL_GAIN);
     read(ID);
+    read(STATUS);
+    expect_done(1'b0, "after a core reset");
   endtask
 
   task automatic run_phase(input string name, input realtime clk_period);
@@ -1026,7 +1186,7 @@
     clk_half = clk_period / 2.0;
     full_reset();
 
-    for (int test = 0; test < 7; test++) begin
+    for (int test = 0; test < 8; test++) begin
       case (test)
         0: plan_reset_values();
         1: plan_read_write();
@@ -1034,10 +1194,11 @@
         3: plan_random(300);
         4: plan_status();
         5: plan_table();
+        6: plan_frame_done();
         default: reset_access();
       endcase
       execute();
-      if (test == 6) begin
+      if (test == 7) begin
         normal_cycles = last_wait_cycles + 3;
       end
     end
--- a/tests/unit/dmap_checksum_tb.sv
+++ b/tests/unit/dmap_checksum_tb.sv
@@ -21,6 +21,7 @@
   logic                  rounded_last = 1'b0;
   logic [31:0]           out_checksum;
   logic [15:0]           out_frames;
+  logic                  out_update;
 
   dmap_checksum dut (
     .clk(clk),
@@ -35,7 +36,8 @@
     .rounded_first(rounded_first),
     .rounded_last(rounded_last),
     .out_checksum(out_checksum),
-    .out_frames(out_frames)
+    .out_frames(out_frames),
+    .out_update(out_update)
   );
 
   always #5 clk = ~clk;
@@ -80,6 +82,32 @@
     end
   end
 
+  // out_update is 1 in exactly the cycles at whose end OUT_FRAMES and OUT_CHECKSUM change
+  logic        update_last = 1'b0;
+  logic        srst_last = 1'b1;
+  logic [15:0] frames_last = '0;
+  logic [31:0] checksum_last = '0;
+  int          updates = 0;
+
+  always @(negedge clk) begin
+    if (!srst_last && update_last !== (out_frames !== frames_last)) begin
+      $display("ERROR cycle %0d: out_update %b in the cycle before, but OUT_FRAMES went from %h to %h", cycle,
+               update_last, frames_last, out_frames);
+      errors++;
+    end
+    if (!srst_last && !update_last && out_checksum !== checksum_last) begin
+      $display("ERROR cycle %0d: OUT_CHECKSUM changed with out_update 0", cycle);
+      errors++;
+    end
+    if (!srst && out_update === 1'b1) begin
+      updates++;
+    end
+    update_last = out_update;
+    srst_last = srst;
+    frames_last = out_frames;
+    checksum_last = out_checksum;
+  end
+
   // Ingress events
   // One process drives the ingress outputs: a requested opening or cut for one cycle, and
   // otherwise slots without sof and error pulses that cut nothing. Frames are numbered by
@@ -294,11 +322,11 @@
     repeat (5)
       tick();
 
-    if (errors == 0 && counted == 65542 && skipped == 4 && wrapped && out_frames == 16'd1) begin
+    if (errors == 0 && counted == 65542 && updates == counted && skipped == 4 && wrapped && out_frames == 16'd1) begin
       $display("dmap_checksum_tb: PASS, %0d frames counted, %0d cut frames skipped", counted, skipped);
     end else begin
-      $display("dmap_checksum_tb: FAIL, %0d errors, %0d frames counted, %0d cut frames skipped, wrap %0d",
-               errors, counted, skipped, wrapped);
+      $display("dmap_checksum_tb: FAIL, %0d errors, %0d frames counted, %0d pulses of out_update, %0d cut frames skipped, wrap %0d",
+               errors, counted, updates, skipped, wrapped);
       $fatal(1);
     end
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
 
