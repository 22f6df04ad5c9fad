// Output checksum of the channel, beside the egress. We keep our own copy of the output
// register, loaded from the egress's rounding stage, with each word already reduced to its
// part of the next CRC, so the CRC loop is one parity tree and an XOR. A transfer with TUSER
// restarts the CRC-32 and the line count, and the TLAST of line HEIGHT/2-1 stores the inverted
// CRC and counts the frame, unless the frame was cut at the ingress. Cut flags are kept for the
// frame open at the ingress and the one before it, and parity bits of the openings there and
// the starts at the output tell which one is leaving.
module dmap_checksum
  import dmap_pkg::*;
(
  input  logic                  clk,
  input  logic                  srst,
  input  logic                  test_enable,

  /* verilator lint_off UNUSEDSIGNAL */
  // HEIGHT is even
  input  logic [12:0]           cfg_height,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                  slot_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // only the opening of a frame and its early close are watched
  input  dmap_tag_t             slot_tag,
  input  logic [ERROR_BITS-1:0] error_set,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                  rounded_valid,
  input  logic [19:0]           rounded_data,
  input  logic                  rounded_first,
  input  logic                  rounded_last,

  output logic [31:0]           out_checksum,
  output logic [15:0]           out_frames,
  output logic                  out_update
);

  localparam logic [31:0] CRC_SEED = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB8_8320;

  // IEEE 802.3 CRC, reflected, one 20-bit word shifted in from bit 0
  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [19:0] word);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 20; i++) begin
      value = {1'b0, value[31:1]} ^ ({32{value[0] ^ word[i]}} & CRC_POLYNOMIAL);
    end
    return value;
  endfunction

  // The update is linear in the CRC and the word, so each part is computed on its own and the
  // two are added. A frame's first word starts from the seed's part, a constant.
  localparam logic [31:0] SEED_PART = crc_update(CRC_SEED, 20'd0);

  // registers
  logic        copy_valid_q;
  logic        copy_first_q;
  logic        copy_last_q;
  logic [31:0] word_part_q;
  logic [31:0] crc_q;
  logic [11:0] lines_left_q;
  logic        output_parity_q;
  logic        input_parity_q;
  logic        cut_current_q;
  logic        cut_previous_q;
  logic [31:0] checksum_q;
  logic [15:0] frames_q;

  // events
  logic        frame_opened;
  logic        frame_cut;
  logic        frame_start;
  logic        line_end;
  logic        frame_end;
  logic        leaving_cut;
  logic        store;
  logic [31:0] crc_part;
  logic [31:0] crc_next;

  assign frame_opened = slot_valid & slot_tag.sof;
  assign frame_cut = error_set[ERR_TIMEOUT] | error_set[ERR_EARLY_SOF];
  assign frame_start = copy_valid_q & copy_first_q;
  assign line_end = copy_valid_q & copy_last_q;

  // Lines are counted down from HEIGHT/2, so the last line is a compare with a constant.
  assign frame_end = line_end & (lines_left_q == 12'd1);
  assign leaving_cut = (input_parity_q == output_parity_q) ? cut_current_q : cut_previous_q;
  assign store = frame_end & ~leaving_cut;

  assign crc_part = copy_first_q ? SEED_PART : crc_update(crc_q, 20'd0);
  assign crc_next = crc_part ^ word_part_q;

  // copy of the output register
  // The valid bit loads and resets as TVALID does, ungated. TUSER, TLAST and the word's part
  // of the CRC load as the port's do, when the rounding stage holds a word.
  always_ff @(posedge clk) begin
    if (srst)
      copy_valid_q <= 1'b0;
    else
      copy_valid_q <= rounded_valid;
  end

  logic copy_clk;

  dmap_clock_gate u_copy_gate (
    .clk(clk),
    .enable(rounded_valid | srst),
    .test_enable(test_enable),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (srst) begin
      copy_first_q <= 1'b0;
      copy_last_q <= 1'b0;
    end else begin
      copy_first_q <= rounded_first;
      copy_last_q <= rounded_last;
    end
  end

  always_ff @(posedge copy_clk) begin
    word_part_q <= crc_update(32'd0, rounded_data);
  end

  // running CRC
  logic word_clk;

  dmap_clock_gate u_word_gate (
    .clk(clk),
    .enable(copy_valid_q),
    .test_enable(test_enable),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    crc_q <= crc_next;
  end

  // output lines and frame starts
  logic line_clk;

  dmap_clock_gate u_line_gate (
    .clk(clk),
    .enable(frame_start | line_end | srst),
    .test_enable(test_enable),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (srst) begin
      lines_left_q <= '0;
      output_parity_q <= 1'b0;
    end else if (frame_start) begin
      lines_left_q <= cfg_height[12:1];
      output_parity_q <= ~output_parity_q;
    end else begin
      lines_left_q <= lines_left_q - 12'd1;
    end
  end

  // ingress openings and cuts
  logic ingress_clk;

  dmap_clock_gate u_ingress_gate (
    .clk(clk),
    .enable(frame_opened | frame_cut | srst),
    .test_enable(test_enable),
    .gated_clk(ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    if (srst) begin
      input_parity_q <= 1'b0;
      cut_current_q <= 1'b0;
      cut_previous_q <= 1'b0;
    end else if (frame_opened) begin
      input_parity_q <= ~input_parity_q;
      cut_current_q <= frame_cut;
      cut_previous_q <= cut_current_q;
    end else begin
      cut_current_q <= 1'b1;
    end
  end

  // OUT_CHECKSUM and OUT_FRAMES
  logic result_clk;

  dmap_clock_gate u_result_gate (
    .clk(clk),
    .enable(store | srst),
    .test_enable(test_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (srst) begin
      checksum_q <= '0;
      frames_q <= '0;
    end else begin
      checksum_q <= ~crc_next;
      frames_q <= frames_q + 16'd1;
    end
  end

  assign out_checksum = checksum_q;
  assign out_frames = frames_q;
  assign out_update = store;

endmodule
