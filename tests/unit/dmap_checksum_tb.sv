// Unit testbench of dmap_checksum: complete and cut frames, overlapping frames, reset and the
// frame count's wrap.
`timescale 1ns / 1ps

module dmap_checksum_tb;
  import dmap_pkg::*;

  localparam int LINE_PIXELS = 8;
  localparam int LINE_BLANK = 6;
  localparam logic [ERROR_BITS-1:0] CUT_BITS = ERROR_BITS'((1 << ERR_TIMEOUT) | (1 << ERR_EARLY_SOF));

  logic                  clk = 1'b0;
  logic                  srst = 1'b1;
  logic [12:0]           cfg_height = 13'd16;
  logic                  slot_valid = 1'b0;
  dmap_tag_t             slot_tag = '0;
  logic [ERROR_BITS-1:0] error_set = '0;
  logic [19:0]           rounded_data = '0;
  logic                  rounded_valid = 1'b0;
  logic                  rounded_first = 1'b0;
  logic                  rounded_last = 1'b0;
  logic [31:0]           out_checksum;
  logic [15:0]           out_frames;
  logic                  out_update;

  dmap_checksum dut (
    .clk(clk),
    .srst(srst),
    .test_enable(1'b0),
    .cfg_height(cfg_height),
    .slot_valid(slot_valid),
    .slot_tag(slot_tag),
    .error_set(error_set),
    .rounded_valid(rounded_valid),
    .rounded_data(rounded_data),
    .rounded_first(rounded_first),
    .rounded_last(rounded_last),
    .out_checksum(out_checksum),
    .out_frames(out_frames),
    .out_update(out_update)
  );

  always #5 clk = ~clk;

  // reference CRC, the interface description's loop
  function automatic logic [31:0] crc_word(logic [31:0] crc, logic [19:0] word, int bits);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < bits; i++) begin
      if ((value[0] ^ word[i]) == 1'b1)
        value = (value >> 1) ^ 32'hEDB8_8320;
      else
        value = value >> 1;
    end
    return value;
  endfunction

  int errors = 0;
  int cycle = 0;
  int counted = 0;
  int skipped = 0;
  int sent_lines = 0;
  bit reached_last_count = 1'b0;
  bit wrapped = 1'b0;

  // expected registers
  logic [31:0] expected_checksum = '0;
  logic [15:0] expected_frames = '0;

  // Inputs change 1 ns after the edge, as register outputs would.
  task automatic tick();
    @(posedge clk);
    #1;
    cycle++;
  endtask

  always @(negedge clk) begin
    if (!srst && (out_checksum !== expected_checksum || out_frames !== expected_frames)) begin
      $display("ERROR cycle %0d: OUT_FRAMES %h OUT_CHECKSUM %h, expected %h %h", cycle, out_frames,
               out_checksum, expected_frames, expected_checksum);
      errors++;
    end
  end

  // out_update is 1 in exactly the cycles at whose end OUT_FRAMES and OUT_CHECKSUM change
  logic        update_last = 1'b0;
  logic        srst_last = 1'b1;
  logic [15:0] frames_last = '0;
  logic [31:0] checksum_last = '0;
  int          updates = 0;

  always @(negedge clk) begin
    if (!srst_last && update_last !== (out_frames !== frames_last)) begin
      $display("ERROR cycle %0d: out_update %b in the cycle before, but OUT_FRAMES went from %h to %h", cycle,
               update_last, frames_last, out_frames);
      errors++;
    end
    if (!srst_last && !update_last && out_checksum !== checksum_last) begin
      $display("ERROR cycle %0d: OUT_CHECKSUM changed with out_update 0", cycle);
      errors++;
    end
    if (!srst && out_update === 1'b1) begin
      updates++;
    end
    update_last = out_update;
    srst_last = srst;
    frames_last = out_frames;
    checksum_last = out_checksum;
  end

  // Ingress events
  // One process drives the ingress outputs: a requested opening or cut for one cycle, and
  // otherwise slots without sof and error pulses that cut nothing. Frames are numbered by
  // their openings, and a cut marks the newest.
  bit ingress_cut[int];
  int opened = 0;
  int started = 0;
  bit open_request = 1'b0;
  bit cut_request = 1'b0;
  int cut_bit = ERR_TIMEOUT;

  always @(posedge clk) begin
    #1;
    slot_valid = 1'($urandom());
    slot_tag = dmap_tag_t'({1'b0, 4'($urandom())});
    error_set = ERROR_BITS'($urandom()) & ~CUT_BITS;
    if (srst) begin
      ingress_cut.delete();
      opened = 0;
      started = 0;
    end else if (open_request) begin
      slot_valid = 1'b1;
      slot_tag.sof = 1'b1;
      ingress_cut[opened] = 1'b0;
      opened++;
      open_request = 1'b0;
    end else if (cut_request) begin
      error_set[cut_bit] = 1'b1;
      ingress_cut[opened - 1] = 1'b1;
      cut_request = 1'b0;
    end
  end

  task automatic open_frame();
    open_request = 1'b1;
    wait (!open_request);
  endtask

  task automatic cut_frame(input int error_bit);
    cut_bit = error_bit;
    cut_request = 1'b1;
    wait (!cut_request);
  endtask

  task automatic at_line(input int line);
    wait (sent_lines >= line);
  endtask

  // Output
  // The bench drives the egress's rounding stage, whose word is on the port one cycle later.
  // One word every second cycle, TDATA random between them and TUSER and TLAST held. The n-th
  // frame out is the n-th frame opened, and its last TLAST, on the port in the cycle after the
  // rounding stage holds it, updates the expected registers from the cycle after that, unless
  // the frame was cut.
  task automatic send_frame(input int lines);
    logic [31:0] crc;
    bit          frame_end;
    if (started >= opened) begin
      $display("ERROR cycle %0d: output frame without an opening", cycle);
      errors++;
      return;
    end
    started++;
    crc = 32'hFFFF_FFFF;
    sent_lines = 0;
    for (int y = 0; y < lines; y++) begin
      for (int x = 0; x < LINE_PIXELS; x++) begin
        rounded_valid = 1'b1;
        rounded_data = 20'($urandom());
        rounded_first = (x == 0) && (y == 0);
        rounded_last = x == LINE_PIXELS - 1;
        crc = crc_word(crc, rounded_data, 20);
        frame_end = x == LINE_PIXELS - 1 && y == int'(cfg_height) / 2 - 1;
        tick();
        rounded_valid = 1'b0;
        rounded_data = 20'($urandom());
        tick();
        if (frame_end) begin
          if (ingress_cut[started - 1]) begin
            skipped++;
          end else begin
            expected_checksum = ~crc;
            expected_frames++;
            counted++;
            if (expected_frames == 16'hFFFF)
              reached_last_count = 1'b1;
            if (expected_frames == 16'h0000 && reached_last_count)
              wrapped = 1'b1;
          end
        end
      end
      sent_lines++;
      repeat (LINE_BLANK)
        tick();
    end
  endtask

  task automatic core_reset();
    srst = 1'b1;
    rounded_valid = 1'b0;
    rounded_first = 1'b0;
    rounded_last = 1'b0;
    repeat (3)
      tick();
    expected_checksum = '0;
    expected_frames = '0;
    srst = 1'b0;
    tick();
  endtask

  // the reference against the worked example and the 8-bit check value
  task automatic check_reference();
    logic [19:0] example[4] = '{20'h80040, 20'h80040, 20'h803AC, 20'h803AC};
    string       text = "123456789";
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (example[i])
      crc = crc_word(crc, example[i], 20);
    if (~crc != 32'hB4E5_0370) begin
      $display("ERROR reference CRC gives %h for the worked example", ~crc);
      errors++;
    end
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc_word(crc, 20'(text[i]), 8);
    if (~crc != 32'hCBF4_3926) begin
      $display("ERROR reference CRC gives %h for the check value", ~crc);
      errors++;
    end
  endtask

  initial begin
    check_reference();

    repeat (3)
      tick();
    srst = 1'b0;
    tick();

    // complete frame, then one cut by a timeout and one by an early start in their last rows
    open_frame();
    send_frame(8);
    open_frame();
    fork
      send_frame(8);
      begin
        at_line(6);
        cut_frame(ERR_TIMEOUT);
      end
    join
    open_frame();
    fork
      send_frame(8);
      begin
        at_line(7);
        cut_frame(ERR_EARLY_SOF);
      end
    join

    // the next frame opens, and is cut, before the last line leaves
    open_frame();
    fork
      send_frame(8);
      begin
        at_line(6);
        open_frame();
        at_line(7);
        cut_frame(ERR_EARLY_SOF);
      end
    join
    send_frame(8);

    // a cut frame whose last lines leave after the next opening
    open_frame();
    cut_frame(ERR_TIMEOUT);
    fork
      send_frame(8);
      begin
        at_line(7);
        open_frame();
      end
    join
    send_frame(8);

    // a short cut frame that leaves after the next opening
    open_frame();
    cut_frame(ERR_EARLY_SOF);
    open_frame();
    send_frame(1);
    send_frame(8);

    // another height
    cfg_height = 13'd20;
    open_frame();
    send_frame(10);

    // reset with a frame in flight, then a frame after it
    open_frame();
    send_frame(3);
    core_reset();
    open_frame();
    send_frame(10);
    repeat (5)
      tick();

    // OUT_FRAMES from 0xFFFF back to 0, over 65,536 frames of 16 rows
    cfg_height = 13'd16;
    for (int frame = 0; frame < 65536; frame++) begin
      open_frame();
      send_frame(8);
    end
    repeat (5)
      tick();

    if (errors == 0 && counted == 65542 && updates == counted && skipped == 4 && wrapped && out_frames == 16'd1) begin
      $display("dmap_checksum_tb: PASS, %0d frames counted, %0d cut frames skipped", counted, skipped);
    end else begin
      $display("dmap_checksum_tb: FAIL, %0d errors, %0d frames counted, %0d pulses of out_update, %0d cut frames skipped, wrap %0d",
               errors, counted, updates, skipped, wrapped);
      $fatal(1);
    end
    $finish;
  end

endmodule
