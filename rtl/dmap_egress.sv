// Egress, 10-bit rounding and the output register. A pixel leaves 2 cycles after it enters.
module dmap_egress
  import dmap_pkg::*;
(
  input  logic        clk,
  input  logic        srst,

  input  logic        out_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // only sof and last reach the port
  input  dmap_tag_t   out_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0] out_luma,
  input  logic [12:0] out_chroma,

  output logic [19:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  // the rounding stage, for the output checksum
  output logic        rounded_valid,
  output logic [19:0] rounded_data,
  output logic        rounded_first,
  output logic        rounded_last
);

  // clip((value + 4) >> 3, 4, 1019)
  function automatic logic [9:0] narrow(logic [12:0] value);
    /* verilator lint_off UNUSEDSIGNAL */
    // the shift drops bits 2:0
    logic [13:0] rounded;
    /* verilator lint_on UNUSEDSIGNAL */
    rounded = {1'b0, value} + 14'd4;
    if (rounded[13:3] < 11'd4)
      return 10'd4;
    else if (rounded[13:3] > 11'd1019)
      return 10'd1019;
    else
      return rounded[12:3];
  endfunction

  // This unit has no scan enable input, so its 46 registers hold by enable on the free
  // clock rather than behind clock gates, which would stop them during scan shift.

  logic       code_valid;
  logic [9:0] code_luma;
  logic [9:0] code_chroma;
  logic       code_first;
  logic       code_last;

  // Stage 1: rounding
  always_ff @(posedge clk) begin
    if (out_valid) begin
      code_luma <= narrow(out_luma);
      code_chroma <= narrow(out_chroma);
      code_first <= out_tag.sof;
      code_last <= out_tag.last;
    end
  end

  // Stage 2: output register
  // TUSER and TLAST reset with TVALID, so that no control output is unknown after reset.
  always_ff @(posedge clk) begin
    if (code_valid)
      m_axis_tdata <= {code_chroma, code_luma};
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (code_valid) begin
      m_axis_tuser <= code_first;
      m_axis_tlast <= code_last;
    end
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (srst) begin
      code_valid <= 1'b0;
      m_axis_tvalid <= 1'b0;
    end else begin
      code_valid <= out_valid;
      m_axis_tvalid <= code_valid;
    end
  end

  assign rounded_valid = code_valid;
  assign rounded_data = {code_chroma, code_luma};
  assign rounded_first = code_first;
  assign rounded_last = code_last;

endmodule
